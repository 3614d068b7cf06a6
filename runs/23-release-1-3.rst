Release 1.3 sign-off from a clean checkout
==========================================

Release 1.3 was signed off by ``make signoff`` from one clean checkout of commit e7d59e4, with the release bars and six cores (release run 65):

.. code-block:: text

   make signoff CHECKOUT=/work/signoff-v13 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6
   ...
   SIGNOFF PASS cooma_eepp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   SIGNOFF PASS cooma_eepp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the clone, ``make final`` laid out the base of release 1.3, with its spares, and sign-off and the project's own checks ran on it. ``make eco`` then applied the patches to a copy of the sources, wrote the edited netlist and ran the metal-only ECO on the base's routed database, and sign-off and the own checks ran on the ECO's layout under its own configuration, with ``[frozen]``, ``base_layers`` and the zero-cell goals. The clone stood beside the folder of the locked limits, so the ``lock`` check compared them on both levels. The whole run took 2 hours 40 minutes (21:21 to about 00:01), started while ``make handoff`` ran from a second clean checkout (hand-off run 66).

The base's final DEF equals that of flow run 63 in the development build, of the hand-off clone and of the CI clone byte for byte, and so does the ECO's final DEF with ECO run 64's and those of the two clones.

Sign-off of the base
--------------------

================  ======  ==================================================================================
Check             Result  Figure
================  ======  ==================================================================================
lock              pass    the locked limits equal the project's copy
goals             pass    outline 95,953 um2; longest flip list latency 10,256 cycles
slack             pass    setup +19.3 ps in ``func`` at SS; hold +6.8 ps at FF in both modes; removal of
                          ``ring_rst_n`` +4.9 ps at FF in ``scan_shift``; ``scan_shift`` setup +413.3 ps at SS
clocks            pass    clock-pin slew 28.6 ps at TT; port register skew at most 8.8 ps in ``func``
ir                pass    1.51% (9.5 mV) on VDD and 1.64% (10.3 mV) on VSS, fed at the 25 M9 straps of each
                          rail, worst at ``sram_clk_buf_44``
power             pass    269.1 mW on the workload at SS (estimate)
coverage          pass    99.4% of lines and 99.1% of branches
mutants           pass    27 of 30 over all modules (bar 26), 20 of 20 in control logic; survivors 7, 18, 22
equiv             pass    the layout, spares included, equals the synthesized netlist
rtl               pass    393 of 55,074 compare points rest on 20,000 random cycles
structure         pass    the spare gates' open outputs and tied inputs need no entry
drc               pass    200 of the die's 1,000 windows
lvs, routing      pass    every pin and port on its net; every net routed, no open, short or violation
================  ======  ==================================================================================

Sign-off of the ECO's layout
----------------------------

================  ======  ==================================================================================
Check             Result  Figure
================  ======  ==================================================================================
lock              pass    the locked limits equal the project's copy
frozen            pass    ports, pins, pin order, outline, clock tree, placement and base layers: 0 changes
goals             pass    cells added 0 (at most 0), removed 0 (0), moved 0 (0), resized 0 (0), nets
                          rerouted 38 (130); outline 95,953 um2; longest flip list latency 10,256 cycles
slack             pass    setup +18.8 ps in ``func`` at SS, from ``dec_out_ready`` to ``dec_out_last``; hold
                          +6.9 ps at FF in ``func``; removal of ``ring_rst_n`` +4.9 ps at FF in ``scan_shift``
clocks            pass    clock-pin slew 28.6 ps at TT; port register skew at most 8.8 ps in ``func``
ir                pass    1.51% (9.5 mV) on VDD and 1.64% (10.3 mV) on VSS
power             pass    269.1 mW on the workload at SS (estimate)
bench, gatesim    pass    16 bench items on the patched RTL, ``header_flags`` with its no-gain lists among
                          them; 24 netlist items on the edited netlist and the ECO's layout
coverage          pass    99.4% of lines and 99.1% of branches
mutants           pass    27 of 30 over all modules (bar 26), 20 of 20 in control logic; survivors 7, 18, 22
equiv             pass    the ECO's layout equals ``files.synth``, the edited netlist, in all 17,077 register
                          next states, 44 outputs and 3,961 macro inputs
rtl               pass    the ECO's layout against the patched RTL; 387 of 55,074 compare points rest on
                          20,000 random cycles
drc               pass    200 of the die's 1,000 windows; no GDS wire, via, pin or cell differs from the
                          database
lvs, routing      pass    every pin and port on its net; every net routed, no open, short or violation
antenna           n/a     the kit has no antenna rules
rebuilt           n/a     no committed view
================  ======  ==================================================================================

Own checks
----------

==============================  ==================================  ==================================
Check                           Base                                ECO's layout
==============================  ==================================  ==================================
floorplan and scan targets      pass: 76.9% of 20,917 um2 of rows,  pass: 76.9%, 17,072 scan flops
                                17,072 scan flops
notch pin order                 pass: 55 of 55                      pass: 55 of 55
SLVT share                      pass: 20.33% of 113,969 cells       pass: 20.33% of 113,969 cells
spare reach                     pass: farthest register 26.4 um     pass: as the base
                                from a spare of a type, reach
                                35.6 um
five-cycle read stages          pass: 5 on all 32 pairs             pass: 5 on all 32 pairs
five-cycle read timing          pass: worst +240.6 ps at SS         pass: worst +240.6 ps at SS
scan shift                      pass: 16 of 16 chains, 16,318       pass: 16 of 16 chains
                                ``clk`` flops
four-state reset                pass: RTL and final netlist         pass: patched RTL and the ECO's
                                                                    netlist
equivalence proof               (not run on this level)             pass: EQUIVALENT to the patched
                                                                    RTL, 67 s
==============================  ==================================  ==================================

The equivalence proof of the project runs on the ECO's level, against the patched RTL. The base is proved by sign-off's ``equiv`` and ``rtl``. The project's proof ran on the base in CI, whose base DEF equals this run's byte for byte, and found it EQUIVALENT to the RTL.

Hand-off run 66
---------------

``make handoff`` from a clean checkout of e7d59e4 rebuilt the base and the ECO, wrote the views from the ECO's database and read every one back in 27 minutes, beside release run 65.

.. code-block:: text

   cmp build/handoff/cooma_eepp.lef build/reports/handoff/base/cooma_eepp.lef
   The LEF abstract of the ECO's layout equals that of the base

The LEF abstract also equals that of release 1.2, written by ``make handoff`` from a clean checkout of the tag ``v1.2``, byte for byte. The spares sit under the abstract's obstructions, and the metal-only change leaves the pins and the outline as they are. Every register is clocked in both modes at both corners with the stand-alone constraints: 16,320 ``clk`` registers (80 spare flops among them), 756 ``ring_clk`` registers and 46 SRAMs. The Liberty models are within 17.8 ps of the flat layout at each compared port, the largest being the hold of ``det_ready`` at the slow corner, where the model is the stricter.

Not run
-------

A second ``make signoff`` from another clean checkout was not run. CI ran ``.ci/run`` from a clean clone of e7d59e4 with an empty environment, which passed in 15 minutes 2 seconds, with ``frozen`` and ``goals`` on the CI flow's ECO (38 nets rerouted, no cell changed).
