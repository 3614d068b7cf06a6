Release 1.5 sign-off from a clean checkout
==========================================

Release 1.5 was signed off by ``make signoff`` from one clean checkout of commit a4ab04c, with the release bars and six cores (release run 87):

.. code-block:: text

   make signoff CHECKOUT=/work/signoff-v15 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6
   ...
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cooma_eepp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cooma_eepp_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the clone, ``make final`` laid out the block at 666 ps, sign-off ran on that layout under ``signoff/cooma_eepp.toml`` and then ``signoff/cooma_eepp_1g5.toml``, and the project's own checks followed and passed. The whole run took 2 hours 15 minutes, from 09:36 to 11:51, while CI ran from a second clone for 18 minutes and ``make handoff`` from a third. The clone's final DEF equals that of flow run 85 in the development build byte for byte, so the ``record`` check compared with figures recorded on this layout (record run 86).

Sign-off
--------

================  ==================================  ==================================
Check             1.41 GHz                            1.5 GHz
================  ==================================  ==================================
goals             power 125.4 mW (at most 160),       power 133.0 mW (at most 170),
                  outline 95,953 um2, latency          the same outline and latency
                  10,256 cycles
slack             setup +53.6 ps at SS, hold +11.8    setup +10.6 ps at SS, the same hold
                  ps at FF in both modes, removal     and removal, ``scan_shift`` setup
                  +16.3 ps, ``scan_shift`` setup      +386.6 ps
                  +429.6 ps
ir                0.78% VDD, 0.68% VSS                0.83% VDD, 0.72% VSS
clocks            slew 25.2 ps at TT, port skew at    the same, against 33.3 ps
                  most 9.0 ps against 35.5 ps
coverage          99.4% lines, 99.1% branches         the same
mutants           27 of 30, 20 of 20                  the same
rtl               399 of 17,123 register next         the same
                  states on random cycles, 0
                  differences in 64 runs
equiv, lvs, drc   pass, DRC on 258 rules              the same
record            17 figures within 2%                the same
================  ==================================  ==================================

The setup figure at 1.41 GHz is on the correlator's ``ev_metric`` into the ranking, and the least hold is at a correlator scan input. Setup, hold, the power and the goals equal those of record run 86.

Own checks
----------

==============================  ==========================================================================
Check                           Result
==============================  ==========================================================================
floorplan and scan targets      pass: 77.3% of 20,917 um2 of rows, 17,080 scan flops
notch pin order                 pass: 55 of 55
SLVT share                      pass: 14.22% of 114,485 cells
spare reach                     pass: 44 clusters, 1,144 cells, every register of the six units within
                                26.1 um of each type, reach 32.6 um
read stages and timing          pass: 5 on all 32 pairs; worst stage +287.8 ps at 709 ps, +244.8 ps at
                                666 ps
SRAM hold                       least hold into the macros 12.0 ps (sample bank 26), flops 11.8 ps; clock
                                skew to the launching registers -5.7 to +15.2 ps
SRAM clock gates                pass on four tests, 38 watched
scan shift                      pass: 16 of 16 chains
four-state reset                pass: no control output unknown after reset
equivalence proof               EQUIVALENT, 114,485 cells in 43 s
==============================  ==========================================================================

Hand-off
--------

``make handoff`` from a clean checkout of a4ab04c (hand-off run 88) rebuilt the layout and stopped in its own read-back of the ``scan_shift`` constraints, which looked for a scan flop behind every clock gate and found none behind the 38 SRAM gates, which clock only their macro. Commit 8c5dc3e takes the gate's macro in place of the flop and requires a rising clock at its pin. Hand-off run 89, in the same checkout updated to 8c5dc3e, stopped again, because a buffer of the tree builder stands between each gate and its macro. Commit ff9407d follows such buffers. Hand-off run 90, in the same checkout updated to ff9407d (whose layout inputs equal a4ab04c's, so the flow was not run again), passed in 38 minutes: every register of both clocks has a rising clock arrival in every mode and corner, the models lie within 10.0 ps of the flat layout at the slow corner and 5.5 ps at the fast one, and the LEF abstract equals release 1.4's byte for byte.
