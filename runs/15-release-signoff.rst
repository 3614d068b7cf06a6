Release sign-off from a clean checkout
======================================

The release was signed off by ``make signoff`` from a clean checkout of commit 28f7bbf, with the release bars and six cores:

.. code-block:: text

   make signoff CHECKOUT=../signoff-run SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6
   ...
   SIGNOFF PASS cooma_eepp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The target clones the repository, synthesizes, runs the layout flow to the extracted final layout in the clone (flow run 36), runs the whole sign-off there and then the project's own checks. The clone stood beside the folder of the locked limits, so the ``lock`` check compared them. The flow gave the same stage hashes as flow run 34 from detailed routing on, and the same final timing. The run took 1 hour 36 minutes, of which the sign-off took 1 hour 24 minutes. A first attempt, with ``--record`` beside ``--release``, stopped at once because a release run compares its figures with ``runs/signoff.csv`` and may not write it. The figures had been recorded before on flow run 34 in two runs of their own (``--only`` with ``--record``).

Sign-off
--------

The verdict was SIGNOFF PASS with the release bars: 29 checks passed and none failed, and five had nothing to judge. The ``record`` check found all 17 figures within 2% of ``runs/signoff.csv``.

================  ======  ==================================================================================
Check             Result  Figure
================  ======  ==================================================================================
lock              pass    the locked limits equal the project's copy
slack             pass    setup +20.4 ps in ``func`` at SS; hold +8.1 ps at FF in both modes; removal of
                          ``ring_rst_n`` +5.0 ps at FF in ``scan_shift``; ``scan_shift`` setup +435 ps at SS
clocks            pass    clock-pin slew 32.5 ps at TT; port register skew at most 11.1 ps
electrical        pass    worst slew 236 ps against 320 ps; no capacitance over Liberty's limit
ir                pass    2.36% (14.8 mV) on VDD and 2.20% (13.8 mV) on VSS, fed at the 24 M9 straps of
                          each rail
power             pass    268.7 mW on the workload at SS, 100% of pins annotated (estimate)
goals             pass    outline 95,953 um2 (at most 96,000); longest flip list latency 10,256 cycles
                          (at most 11,000)
bench, gatesim    pass    11 bench runs on the RTL, 22 netlist items on the synthesized and final netlists
coverage          pass    99.4% of lines and 99.1% of branches by the design's own bench
mutants           pass    27 of 30 over all modules (bar 26), 20 of 20 in control logic; the
                          survivors are mutants 7, 18 and 22, by the design's own bench
equiv, rtl        pass    the final netlist equals the synthesized one and the RTL; 391 of 54,988 compare
                          points rest on 20,000 random cycles
drc               pass    200 of the die's 1,000 windows; 258 rules; no GDS wire, via, pin or cell
                          differs from the database
lvs               pass    every pin and port on its net; the SRAMs are black boxes
routing           pass    every net routed, no open or short
antenna           n/a     the kit has no antenna rules
frozen, rebuilt   n/a     nothing frozen, no committed view
================  ======  ==================================================================================

Own checks
----------

The project's checks ran in the clone after the sign-off command:

==============================  ============================================================================
Check                           Result
==============================  ============================================================================
floorplan and scan targets      pass: outline an L, aspect 1.611, macros R0 or MY, no cell in the notch or a
                                halo, utilization 77.9% of 20,778 um2 of rows, 16,990 scan flops
notch pin order                 pass: 55 of 55 pins at their offsets, 0.072 um inside the edges
SLVT share                      pass: 18.10% of 115,336 cells
five-cycle read stages          pass: 5 stages on all 32 lane and bank pairs
five-cycle read timing          pass: worst stage +238.7 ps at SS, lane 2, bank 0, edge 4 (the crossbar
                                return register)
scan shift                      pass: 16 of 16 chains
four-state reset                pass: no control output unknown after reset, on the RTL and the final netlist
==============================  ============================================================================

Hand-off views
--------------

``make handoff`` ran from a clean clone of commit 7b9f068, which differs from 28f7bbf in the hand-off scripts and documents only. It rebuilt the layout, gave the same final timing, and wrote and read back every view in 29 minutes on four threads (flow run 37). Its stand-alone constraints equal those of the working build's views of flow run 34 apart from their head lines.

Second run
----------

``make signoff`` and ``make handoff`` were run again from clean checkouts of commit c36d9ea, which differs from the tag ``v1.0`` in documents only (flow runs 38 and 39). The whole run took 1 hour 26 minutes on six cores and gave the same verdict, SIGNOFF PASS with 29 checks passed, with every figure of the ``record`` check within 2% of ``runs/signoff.csv``, and every own check passed again. The hand-off took 23 minutes, read back every view, and gave the same comparison of the models with the flat layout.

Not run
-------

The SRAM views are typical only, so paths through the macros, power and IR drop are estimates. Sign-off's DRC ran on a sample of 200 of the die's 1,000 windows. The antenna check has nothing to judge on this kit.
