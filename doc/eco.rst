Cooma-EEPP ECO of release 1.2
=============================

Release 1.2 adds the kind and no-gain fields to the header beat of every flip list (*Cooma-EEPP specification*, Flip list). The change was asked for as an ECO on the signed-off layout of release 1.1. Release 1.1's RTL, scripts and constraints are therefore unchanged in the repository, ``make`` still builds release 1.1's routed layout, and the change reaches the layout as a stage that edits that layout's database. No port, pin, clock or memory changes.

The patch
---------

The change is kept in ``eco/`` as three patches, which ``make eco-src`` applies in order to a copy of the sources in ``build/eco/src``. The model came first, and the testbench change was written from the specification's new rows, apart from the RTL change.

====================  ===============================================================================
Patch                 Contents
====================  ===============================================================================
``1-model.patch``     Reference model, its checks and the case generator, with every case folder
                      regenerated and the new run ``header_flags``
``2-rtl.patch``       ``flip_tx``: one no-gain flop for each report context, loaded with the search
                      result, and header bits 28 to 26. The top connects the scheduler's ``W`` to it.
``3-bench.patch``     Testbench checks of the new fields against ``W``, which the bench counts from the
                      syndrome beats it sent, and the run ``header_flags`` in the design description
====================  ===============================================================================

``header_flags`` holds a corrected list of each kind, a best-effort list that lowers the weight and one that does not (``W + dW = W = 4``), an expired list, a malformed list and a report with ``W = 0``. The run fails unless it sees every status, every kind and both values of the no-gain flag.

``scripts/eco_design.py`` then writes ``build/eco/design.json`` and a synthesis file list, with every path led by the copy's folder and ``+cases=`` added to each bench run, so that synthesis and sign-off read the patched copy from the top of the repository.

Building
--------

=========================  ====================================================================
Target                     Result
=========================  ====================================================================
``make final``             Release 1.1's routed layout, ``build/flow/results/.../base``
``make eco-src``           The patched copy of the sources
``make eco-synth``         The patched RTL synthesized with release 1.1's script and constraints
``make eco``               The ECO stage on release 1.1's final database, then extraction, GDS and
                           timing of both modes, in ``build/flow/results/.../eco``
``make eco-signoff-checks``  Sign-off and the project's checks on the ECO's layout
``make signoff``           Both levels from a clean checkout
``make handoff``           The hand-off views, from the ECO's database
=========================  ====================================================================

The ECO stage
-------------

``eco/cones.py`` compares the synthesized netlists of release 1.1 and of the patched RTL. Synthesis sizes and restructures the whole netlist anew on every run, so the cell structure of the two netlists differs almost everywhere (13,697 of 17,294 flop inputs in the first comparison). The script therefore simulates both netlists with the cells' Liberty functions on 256 random patterns, in which every flop output, macro output and input port gets a word taken from its name, and marks each flop and macro input whose patterns differ. It stops if the logic in front of an output port changed, if a flop is removed, or if the cones need more than 400 cells. For release 1.2 it finds:

=========================================================  =========================================
Item                                                       Count
=========================================================  =========================================
Changed flop inputs                                        3 (``dec_out_data[26]`` to ``[28]``)
Added flops                                                2 (``held_no_gain[0]`` and ``[1]``)
Gates of the new cones                                     106
Nets that the cones read from the layout                   50
Released gates that feed only the changed inputs           3
=========================================================  =========================================

The equivalence check of sign-off proves the result, so a difference that the random patterns missed would fail there.

``eco/eco.tcl`` then edits the database in OpenROAD commands and prints each step:

#. Route the layout globally and open an incremental session, so that the new routes take the present congestion into account.
#. Create the added flops as scan flops of the same size, and the cones' gates and nets under new names.
#. Connect the cones to the flop and macro outputs of the same names, and to input ports behind their port buffer.
#. Move each changed flop input to its new cone, and remove the gates left without loads.
#. Place every new cell at the middle of the start cells it connects.
#. Clock each added flop from the clock-tree leaf of its nearest flop on the same clock, take scan enable from there, and put it into that flop's scan chain just ahead of it.
#. Repair the new nets' slew, capacitance and fanout with every start cell and net held. The new paths are timed, and only a new path that misses would be repaired, because a timing repair also resizes cells that meet.
#. Legalize the new cells, check that no start cell moved, and remove the wires of every net whose pins changed.
#. Route those nets globally and in detail, refill and write the database.

The flow's own final stage then extracts the layout and writes the GDS, as for release 1.1.

Fill and taps
~~~~~~~~~~~~~

The routed layout has fill cells in every free site, so a new cell has no room until fill is taken out. The stage removes only the fill cells within 5.4 um and four rows of a new cell, and keeps every other start cell locked while the new cells are legalized, so no start cell moves and the rest of the fill stays. Tap cells are fixed and stay where they are, since the new cells go into rows between existing taps and the tap spacing does not change. The freed sites that the new cells leave empty are refilled after routing, under the name prefix ``ECO_FILLER_``, so that no new fill cell takes the name of a removed one.

Sign-off
--------

The ECO has its own configuration, ``signoff/cooma_eepp_eco.toml``. It includes the same locked limits and takes the patched copy as its design, so that the RTL check proves the ECO's layout against the patched RTL.

Its ``files.synth`` is the patched RTL's netlist as the ECO builds it: ``eco/cones.py`` writes release 1.1's synthesized netlist with the same edits that the layout gets, and simulates it equal to the netlist that synthesis gives for the patched RTL. The equivalence check then compares the ECO's layout with it. With the resynthesized netlist itself as ``files.synth``, that check left 31 registers of the correlator undecided (``u_correlator.high2``), because the two syntheses built its sums differently, and an undecided point fails. The equivalence checker of the project proves the ECO's layout equal to the patched RTL in full, as ``make eco-signoff-checks`` runs it. Its ``[frozen]`` table starts from release 1.1's final DEF and keeps the ports, pins, pin order, outline, clock tree and the placement of every start cell. The two added flops (new clock-tree sinks) and the three removed gates are listed under ``except``.

The goals bound the size of the change, and follow from the cone report above alone. Note that they were written after the first trial runs of the stage, not before.

==================  =====  ===========================================================================
Figure              Bound  Derivation
==================  =====  ===========================================================================
``cells_added``     120    The cones' 106 gates and 2 flops, and up to 12 cells (one for every nine new
                           cells) for local repair
``cells_removed``   6      The 3 released gates that feed only the changed inputs, and one buffer for
                           each changed input that the layout's repair may have put in front of it
``cells_moved``     0      No start cell may move
``nets_rerouted``   328    Twice the 164 nets on the new cells' pins (106 gate outputs, 2 flop outputs,
                           50 nets read, the 3 old input nets, the clock leaf, scan enable and the scan
                           link), since the router may move one neighbouring net for each new one
==================  =====  ===========================================================================

``make eco-signoff-checks`` also runs the project's own checks on the ECO's layout: the full equivalence proof against the patched RTL, the scan shift simulation through every chain, the four-state reset check on the patched RTL and the final netlist, the five-cycle read count and timing, and the Vt, floorplan and pin-order checks.
