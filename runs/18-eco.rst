ECO of the header fields
========================

Release 1.2 adds the kind and no-gain fields to the flip list header as an ECO on the routed database of release 1.1 (flow run 40, rebuilt byte for byte). The stage, its patches and its sign-off configuration are described in *Cooma-EEPP ECO of release 1.2*. This record gives what the ECO changed, how long it took and what failed on the way.

Size of the patch
-----------------

The RTL patch adds 6 lines to ``flip_tx`` and one connection to the top. Synthesis of the patched RTL gives 92,373 cells against 92,268. The cone report of ``make eco`` (ECO run 46):

.. code-block:: text

   cones: 20979 flop and macro inputs, 3 changed, 2 flops added, 0 removed
   cones: 3 released gates feed only the changed inputs
   cones: changed u_flip.dec_out_data[26]$_DFFE_PP_/D
   cones: changed u_flip.dec_out_data[27]$_DFFE_PP_/D
   cones: changed u_flip.dec_out_data[28]$_DFFE_PP_/D
   cones: added u_flip.held_no_gain[0]$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_L)
   cones: added u_flip.held_no_gain[1]$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_L)
   cones: 106 gates, 2 flops, 50 nets read from the released layout

The ECO stage printed:

.. code-block:: text

   ECO: removed 3 gates that drove only the old flop inputs: u_flip._3165_, u_flip._3166_, u_flip._3167_
   ECO: u_flip.held_no_gain\[0\]$_DFFE_PP_ clocked by clknet_leaf_3__0127_, in the scan chain ahead of u_flip.dec_out_data\[2\]$_DFFE_PP_
   ECO: u_flip.held_no_gain[0]$_DFFE_PP_/D setup 63.0 hold 42.4
   ECO: u_flip.held_no_gain[1]$_DFFE_PP_/D setup 59.0 hold 43.4
   ECO: took out 1575 fill cells around the new cells
   ECO: rerouting 159 nets
   ECO: added 108 cells, removed 3 gates, refilled the sites of 1575 fill cells, moved none

Repair found nothing to do: no new net broke a limit and every new path met, so no start cell was resized. The legalizer placed 8 of the new cells more than 12 rows from their first place, the farthest 12.9 um, because the rows around ``flip_tx`` are full. The new paths still had at least 59 ps of setup slack. Detailed routing ended with no violation. Both added flops went into scan chain 9, which grew from 1,083 to 1,085 flops.

===================  ======  ====
Figure (``frozen``)  Result  Goal
===================  ======  ====
``cells_added``      108     120
``cells_removed``    3       6
``cells_moved``      0       0
``cells_resized``    0
``nets_rerouted``    184     328
===================  ======  ====

The figures are those of sign-off's ``frozen`` check in release run 47, and CI gave the same from its own clean clone. The router rerouted 25 nets beyond the 159 whose pins changed, which it moved where the new wires crossed them. The record run on ECO run 46 in the development build counted 198 rerouted nets with the same printed steps; that build was not kept, so the difference was not traced.

Run time
--------

``make eco`` took 2 minutes on eight threads: 32 s for synthesis of the patched RTL, 14 s for the cone report, 23 s for the ECO stage itself, 33 s for extraction and the GDS, and 17 s for the timing reports of both modes. The stage repeats exactly at a fixed thread count: the CI run from a clean clone of commit fd14f03 gave a final DEF and netlist identical byte for byte to those of ECO run 46, and release run 47, hand-off run 48 and the CI run of commit c0b9e36 gave identical ones among themselves.

Before and after
----------------

The figures before are release 1.1's level, and those after are the ECO's, both from ``make signoff`` with the release bars from one clean checkout (release run 47, run record *Release 1.2 sign-off from a clean checkout*).

==============================  ============================  ============================
Figure                          Release 1.1 (``cooma_eepp``)  ECO (``cooma_eepp_eco``)
==============================  ============================  ============================
Verdict                         SIGNOFF PASS, 29 passed       SIGNOFF PASS, 30 passed
Setup at SS, ``func``           +21.0 ps                      +21.0 ps
Hold at FF, both modes          +8.3 ps                       +8.3 ps
Removal at FF, ``scan_shift``   +5.6 ps                       +5.6 ps
Static IR drop, VDD and VSS     1.43%, 1.60%                  1.43%, 1.60%
Global-route overflow           24 tracks                     24 tracks; the ECO's routes
                                                              added no congestion marker
Router violations               0                             0
Five-cycle read                 5 stages on 32 pairs,         5 stages on 32 pairs,
                                worst +273.5 ps               worst +273.5 ps
Power at the workload (SS)      269.21 mW                     269.22 mW
Cells in the layout             113,533                       113,638
Scan flops, clock pins          16,990, 17,040                16,992, 17,042
Utilization of the rows         77.0%                         77.1%
==============================  ============================  ============================

The worst paths of both levels lie outside ``flip_tx``, so the worst slacks are the same. The flow's own timing of the ECO's layout gave the same worst slacks as release 1.1's (setup +17.3 ps at SS and hold +8.9 ps at FF in ``func``). The overflow figure is that of the flow's global route of release 1.1, which the ECO's incremental route keeps; it stored no new marker.

What failed on the way
----------------------

- A structural comparison of the two synthesized netlists, cell by cell, marked 13,697 of 17,294 flop inputs changed. Synthesis sizes cells, picks threshold voltages and restructures logic anew on every run, so it gave a different netlist almost everywhere. With sizes and buffers ignored it still marked 12,205. The script now simulates both netlists on 256 random patterns from the cells' Liberty functions. A first version read the SRAMs' bus pins as one net and marked their address and data inputs changed, until it split them bit by bit.
- The first local repair ran ``repair_timing`` with every start cell held. On the placement estimate it resized 32 new cells down for area, rebuilt three cones and took four buffers out, which cut the setup slack of ``dec_out_data[26]`` from +187 to +129 ps and destroyed cells that the script still listed. The stage now runs ``repair_design`` with the start cells held, and a timing repair only if a new path misses.
- With the resynthesized netlist as ``files.synth``, sign-off's equivalence check left 31 registers undecided (``u_correlator.high2``), because the two syntheses built the correlator's sums differently. ``files.synth`` is now release 1.1's netlist with the ECO's edits, which the cone script simulates equal to the resynthesized one, and the check passed in 83 s.
- The project's equivalence checker, given the hints of release 1.1's synthesis, ended without an answer after 884 s: the hints name word-level registers of the old RTL. With the hints of the patched synthesis it proved the ECO's layout equal to the patched RTL in 72 s.
- The first CI run with four parts side by side stopped at the floorplan, because the layout flow's own make rules break under ``make -j``. The flow now runs serially.

Not run
-------

The ECO was not tried with spare cells or as a metal-only change, since the change adds two flops and the rows near ``flip_tx`` had room once fill was taken out.
