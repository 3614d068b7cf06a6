Release 1.4 sign-off from a clean checkout
==========================================

Release 1.4 was signed off by ``make signoff`` from one clean checkout of commit 1cd5500, with the release bars and six cores (release run 73):

.. code-block:: text

   make signoff CHECKOUT=/work/signoff-v14 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6
   ...
   SIGNOFF PASS cooma_eepp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   SIGNOFF PASS cooma_eepp_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...

The project's own checks followed and passed, the equivalence proof of the layout against the RTL last, in 62 s.

In the clone, ``make final`` laid out the block at 666 ps, and sign-off ran on that one layout twice, first under ``signoff/cooma_eepp.toml`` at the limits of the 1.41 GHz grade and then under ``signoff/cooma_eepp_1g5.toml`` at those of the 1.5 GHz grade, each with ``CLK_PERIOD_PS`` taken out of its environment so that only the configuration gave the period. The project's own checks followed. The clone stood beside the folder of the locked limits, so the ``lock`` check compared them under both configurations. The whole run took 2 hours 48 minutes, from 02:57 to 05:45, while ``make handoff`` ran from a second clean checkout of 1cd5500 (hand-off run 74), and CI ran from a third clone for part of it.

The final DEF of the clone equals that of flow run 72 in the development build and of the hand-off clone byte for byte.

Sign-off at 1.41 GHz
--------------------

================  ======  ==================================================================================
Check             Result  Figure
================  ======  ==================================================================================
lock              pass    the locked limits and bench equal the project's copies
goals             pass    outline 95,953 um2; longest flip list latency 10,256 cycles
slack             pass    setup +58.6 ps in ``func`` at SS (``u_correlator.d3[118]``); hold +0.9 ps at FF in
                          both modes (address of candidate bank 6); removal of ``ring_rst_n`` +9.8 ps at FF
                          in ``scan_shift``; ``scan_shift`` setup +417.6 ps at SS
clocks            pass    clock-pin slew 30.4 ps at TT; port register skew at most 7.2 ps in ``func``
ir                pass    1.43% (9.0 mV) on VDD at the syndrome map and 1.47% (9.3 mV) on VSS at
                          ``sram_clk_buf_44``, fed at the 25 M9 straps of each rail
power             pass    269.0 mW on the workload at 0.709 ns, SS (estimate)
electrical        pass    every port with a buffer
coverage          pass    99.4% of lines and 99.1% of branches
mutants           pass    27 of 30 over all modules (bar 26), 20 of 20 in control logic; survivors 7, 18, 22
equiv             pass    the layout, spares and port buffers included, equals the synthesized netlist in all
                          17,081 register next states, 44 outputs and 3,961 macro inputs
rtl               pass    407 of 55,078 compare points rest on 20,000 random cycles, 0 differences in 64 runs
drc               pass    200 of the die's 1,000 windows, 258 rules
lvs, routing      pass    every pin and port on its net; every net routed, no open, short or violation
record            pass    17 figures within 2% of ``runs/signoff.csv``, recorded on flow run 71; cell area
                          16,150 um2 against 16,394
antenna           n/a     the kit has no antenna rules
================  ======  ==================================================================================

Sign-off at 1.5 GHz
-------------------

The 1.5 GHz configuration passed every check that the 1.41 GHz one passed, on the same layout. The figures that differ are these.

================  ======  ==================================================================================
Check             Result  Figure
================  ======  ==================================================================================
lock              pass    the 1.5 GHz limits equal the locked copy, and the configuration includes them
slack             pass    setup +15.6 ps in ``func`` at SS (``u_correlator.d3[118]``); hold +0.9 ps at FF, the
                          same path; removal +9.8 ps; ``scan_shift`` setup +374.6 ps at SS, on the crossing
                          bound of one 666 ps cycle
clocks            pass    clock-pin slew 30.4 ps at TT; port register skew at most 7.2 ps in ``func``, against
                          33.3 ps
ir                pass    1.52% (9.6 mV) on VDD at the syndrome map and 1.56% (9.9 mV) on VSS at
                          ``sram_clk_buf_44``, with 2.13, 3.2 and 1.28 mW for each macro
power             pass    285.9 mW on the workload at 0.666 ns, SS (estimate)
record            pass    17 figures within 2% of ``runs/signoff.csv``
================  ======  ==================================================================================

Own checks
----------

==============================  ==========================================================================
Check                           Result
==============================  ==========================================================================
floorplan and scan targets      pass: 77.2% of 20,917 um2 of rows, 17,076 scan flops, nothing in the notch
                                or a halo
notch pin order                 pass: 55 of 55
SLVT share                      pass: 18.66% of 114,520 cells
spare reach                     pass: every register of the six units within 28.2 um of each type, reach
                                32.6 um
read stages                     pass: 5 stages on all 32 lane and bank pairs
read timing                     pass: worst stage +255.0 ps at 709 ps and +212.0 ps at 666 ps, both at lane
                                1, bank 0
scan shift                      pass: 16 of 16 chains, 1,084 to 1,093 flops on ``clk`` and 754 on
                                ``ring_clk``
four-state reset                pass: no control output unknown after reset, on the RTL and the netlist
equivalence proof               EQUIVALENT: the layout, 114,520 cells, against the RTL in 62 s
==============================  ==========================================================================

Hand-off
--------

``make handoff`` from a clean checkout of 1cd5500 (hand-off run 74) took 43 minutes with the flow, on four threads a session. It wrote the GDS, the LEF abstract, the Liberty models at both corners, the netlist, the SPEF and the stand-alone constraints of both grades in both modes at both corners, and read each back.

.. code-block:: text

   Grade period 666 ps on both crossings between the clocks and on clk
   Every register of clk and ring_clk has a rising clock arrival
   Model of grade cooma_eepp_1g5 at the slow corner within 12.3 ps of the flat layout, the largest at det_ready hold
   Model of grade cooma_eepp_1g5 at the fast corner within 5.9 ps of the flat layout, the largest at det_valid setup
   LEF read-back PASS
   GDS read-back PASS
   build/handoff/cooma_eepp.lef: OK

The last line is the comparison with release 1.3's LEF abstract, rebuilt from commit e7d59e4: the two are byte-identical (SHA-256 1d7d6922...cddaa90b), so outline, pins, pin order, obstructions and the M9 straps are those of release 1.3, and either grade drops into the same slot. Every ``clk`` register (16,324), every SRAM (46) and every ``ring_clk`` register (756) has a rising clock arrival in every file.

What was not run
----------------

No ECO was run on release 1.4's spares. Sign-off's DRC checks 200 of the die's 1,000 windows, as the command samples them. The hand-off constraints were read only by OpenROAD.
