Release 1.2 sign-off from a clean checkout
==========================================

Release 1.2 was signed off by ``make signoff`` from one clean checkout of commit c0b9e36, with the release bars and six cores (release run 47):

.. code-block:: text

   make signoff CHECKOUT=../signoff-v12 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6
   ...
   SIGNOFF PASS cooma_eepp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   SIGNOFF PASS cooma_eepp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the clone, ``make final`` rebuilt release 1.1's routed layout, and sign-off and the project's own checks ran on it. ``make eco`` then applied the patches, synthesized the patched RTL and ran the ECO stage on that layout, and sign-off and the own checks ran on the ECO's layout under its own configuration, with ``[frozen]`` and the goals. The clone stood beside the folder of the locked limits, so the ``lock`` check compared them on both levels. The whole run took 1 hour 26 minutes. The ECO's record figures of ``runs/signoff.csv`` came from ECO run 46, and the ``record`` check found all 17 within their bounds on both levels.

The rebuilt layout of release 1.1 gave every sign-off figure of release run 43 again, and its final DEF and netlist equal those of the hand-off clone byte for byte. ``make final`` from a clean checkout of the tag ``v1.1`` (commit b479b4e) gave the same final DEF and netlist byte for byte, so the power grid script that now finds the upper arm's edge strap pair by query leaves release 1.1's layout unchanged. The ECO's final DEF and netlist also equal the hand-off clone's byte for byte.

Sign-off of the ECO's layout
----------------------------

================  ======  ==================================================================================
Check             Result  Figure
================  ======  ==================================================================================
lock              pass    the locked limits equal the project's copy
frozen            pass    ports, pins, pin order, outline, clock tree and start placement unchanged, apart
                          from the 2 added flops and 3 removed gates listed under ``except``
goals             pass    cells added 108 (at most 120), removed 3 (6), moved 0 (0), nets rerouted 184 (328);
                          outline 95,953 um2; longest flip list latency 10,256 cycles
slack             pass    setup +21.0 ps in ``func`` at SS; hold +8.3 ps at FF in both modes; removal of
                          ``ring_rst_n`` +5.6 ps at FF in ``scan_shift``; ``scan_shift`` setup +404.7 ps at SS
clocks            pass    clock-pin slew 25.2 ps at TT on 16,996 pins; port register skew at most 10.6 ps in
                          ``func``
electrical        pass    worst slew 290 ps against 320 ps; no capacitance over Liberty's limit
ir                pass    1.43% (9.0 mV) on VDD and 1.60% (10.1 mV) on VSS, fed at the 25 M9 straps of each
                          rail
power             pass    269.2 mW on the workload at SS, 100% of pins annotated (estimate)
bench, gatesim    pass    12 bench runs on the patched RTL, ``header_flags`` among them; 24 netlist items on
                          the patched synthesis and the ECO's layout
coverage          pass    99.4% of lines and 99.1% of branches
mutants           pass    27 of 30 over all modules (bar 26), 20 of 20 in control logic; survivors 7, 18, 22
equiv             pass    the ECO's layout equals ``files.synth`` in all 16,997 register next states, 44
                          outputs and 3,961 macro inputs
rtl               pass    the ECO's layout against the patched RTL; 396 of 54,994 compare points rest on
                          20,000 random cycles
drc               pass    200 of the die's 1,000 windows; 258 rules; no GDS wire, via, pin or cell differs
                          from the database
lvs, routing      pass    every pin and port on its net; every net routed, no open, short or violation
antenna           n/a     the kit has no antenna rules
rebuilt           n/a     no committed view
================  ======  ==================================================================================

Release 1.1's level gave the figures of release run 43 again: setup +21.0 ps, hold +8.3 ps, removal +5.6 ps, IR drop 1.43% and 1.60%, power 269.2 mW, mutants 27 of 30 and 20 of 20, 390 of 54,988 compare points on random cycles.

Own checks
----------

==============================  ==================================  ==================================
Check                           Release 1.1's level                 ECO's level
==============================  ==================================  ==================================
floorplan and scan targets      pass: 77.0% of 20,917 um2 of rows,  pass: 77.1% of 20,917 um2 of rows,
                                16,990 scan flops                   16,992 scan flops
notch pin order                 pass: 55 of 55                      pass: 55 of 55
SLVT share                      pass: 21.34% of 113,533 cells       pass: 21.34% of 113,638 cells
five-cycle read stages          pass: 5 on all 32 pairs             pass: 5 on all 32 pairs
five-cycle read timing          pass: worst +273.5 ps at SS         pass: worst +273.5 ps at SS
scan shift                      pass: 16 of 16 chains               pass: 16 of 16 chains; chain 9 has
                                                                    1,085 flops (1,083 before)
four-state reset                pass: RTL and final netlist         pass: patched RTL and the ECO's
                                                                    netlist
equivalence proof               (not run on this level)             pass: EQUIVALENT to the patched
                                                                    RTL, 47 s
==============================  ==================================  ==================================

The equivalence proof of the project runs on the ECO's level only, since release 1.1's level is proved by sign-off's ``equiv`` and ``rtl`` as in release 1.1.

Excerpt of the ECO stage's output in this run:

.. code-block:: text

   ECO: 106 gates and 2 flops to add, 3 flop inputs to change
   ECO: removed 3 gates that drove only the old flop inputs: u_flip._3165_, u_flip._3166_, u_flip._3167_
   ECO: u_flip.dec_out_data[26]$_DFFE_PP_/D setup 191.6 hold 42.2
   ECO: u_flip.dec_out_data[27]$_DFFE_PP_/D setup 179.3 hold 43.7
   ECO: u_flip.dec_out_data[28]$_DFFE_PP_/D setup 188.2 hold 35.7
   ECO: u_flip.held_no_gain[0]$_DFFE_PP_/D setup 63.0 hold 42.4
   ECO: u_flip.held_no_gain[1]$_DFFE_PP_/D setup 59.0 hold 43.4
   ECO: took out 1575 fill cells around the new cells
   ECO: rerouting 159 nets
   ECO: added 108 cells, removed 3 gates, refilled the sites of 1575 fill cells, moved none

Hand-off views
--------------

``make handoff`` ran from a second clean clone of commit c0b9e36 (hand-off run 48) after the sign-off run. It rebuilt release 1.1's layout and the ECO, and wrote and read back every view from the ECO's database in 19 minutes, with the layout flow on eight threads and the views on four.

.. code-block:: text

   cmp build/handoff/cooma_eepp.lef build/reports/handoff/release_1_1/cooma_eepp.lef
   The LEF abstract of the ECO's layout equals that of release 1.1
   113684 instances, 16992 scan flops, 16 scan outputs
   chain trace PASS
   GDS read-back PASS
   Every register of clk and ring_clk has a rising clock arrival

The LEF abstract written from the ECO's database equals, byte for byte, the abstract that the same script writes from release 1.1's rebuilt database in the same run, since pins and outline are frozen. Each Liberty model and each set of stand-alone constraints was written in a session of its own for one corner. In both modes at both corners, 16,240 of 16,240 ``clk`` registers, the 46 SRAMs and 756 of 756 ``ring_clk`` registers have a rising clock arrival, and the ``scan_shift`` files, which name no instance pin, time the test enable of each of the seven clock gates from ``scan_en``. The models follow the flat layout within 12.6 ps on the ten compared ports (``dec_out_ready`` setup at the slow corner).

Continuous integration
----------------------

``.ci/run`` passed from a clean clone of commit c0b9e36 with an empty environment in 8 minutes 13 seconds; it started while the hand-off run was writing its views. Its ECO stage gave the same final DEF as release run 47 and the same ``frozen`` figures.

Not run
-------

The SRAM views are typical only, so paths through the macros, power and IR drop are estimates. Sign-off's DRC ran on a sample of 200 of the die's 1,000 windows on each level. The antenna check has nothing to judge on this kit.
