Release 1.1 sign-off from a clean checkout
==========================================

Release 1.1 was signed off by ``make signoff`` from a clean checkout of commit 3967f8a, with the release bars and six cores:

.. code-block:: text

   make signoff CHECKOUT=../signoff-v11 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6
   ...
   SIGNOFF PASS cooma_eepp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clone stood beside the folder of the locked limits, so the ``lock`` check compared them. Synthesis gave the netlist of release 1.0, and the flow in the clone (flow run 43) gave the same hash as flow run 40 at every stage from synthesis to fill. The whole run took 1 hour 17 minutes, beside a hand-off run and a CI run. The figures of ``runs/signoff.csv`` had been recorded on flow run 40 before, in a run of their own with ``--only`` and ``--record``, and the ``record`` check found all 15 within 2%.

Release 1.1 differs from release 1.0 in three ways, each a finding of the review of release 1.0 (design review, cases 26 to 29). The power grid keeps the plan's 1 um halo beside macros and has one more M7 and M9 pair at the upper arm's right edge (run record *Grid at the corner gap and the macro column*). The hand-off ``scan_shift`` constraints time every register (run record *Hand-off views*). Elaboration stops for a ``LANES`` value outside 4 to 8.

Sign-off
--------

================  ======  ==================================================================================
Check             Result  Figure
================  ======  ==================================================================================
lock              pass    the locked limits equal the project's copy
slack             pass    setup +21.0 ps in ``func`` at SS; hold +8.3 ps at FF in both modes; removal of
                          ``ring_rst_n`` +5.6 ps at FF in ``scan_shift``; ``scan_shift`` setup +404.7 ps at SS
clocks            pass    clock-pin slew 25.2 ps at TT; port register skew at most 10.8 ps in ``func`` and
                          18.7 ps in ``scan_shift``
electrical        pass    worst slew 290 ps against 320 ps; no capacitance over Liberty's limit
ir                pass    1.43% (9.0 mV) on VDD at the syndrome map and 1.60% (10.1 mV) on VSS at an SRAM
                          clock buffer at (166.3, 176.0) um, fed at the 25 M9 straps of each rail
power             pass    269.2 mW on the workload at SS, 100% of pins annotated (estimate)
goals             pass    outline 95,953 um2 (at most 96,000); longest flip list latency 10,256 cycles
                          (at most 11,000)
bench, gatesim    pass    11 bench runs on the RTL, 22 netlist items on the synthesized and final netlists
coverage          pass    99.4% of lines and 99.1% of branches by the design's own bench
mutants           pass    27 of 30 over all modules (bar 26), 20 of 20 in control logic; the
                          survivors are mutants 7, 18 and 22, by the design's own bench
equiv, rtl        pass    the final netlist equals the synthesized one and the RTL; 390 of 54,988 compare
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

==============================  ============================================================================
Check                           Result
==============================  ============================================================================
floorplan and scan targets      pass: outline an L, aspect 1.611, macros R0 or MY, no cell in the notch or a
                                halo, utilization 77.0% of 20,917 um2 of rows, 16,990 scan flops
notch pin order                 pass: 55 of 55 pins at their offsets, 0.072 um inside the edges
SLVT share                      pass: 21.34% of 113,533 cells
five-cycle read stages          pass: 5 stages on all 32 lane and bank pairs
five-cycle read timing          pass: worst stage +273.5 ps at SS, lane 3, bank 5, edge 4
scan shift                      pass: 16 of 16 chains
four-state reset                pass: no control output unknown after reset, on the RTL and the final netlist
==============================  ============================================================================

Hand-off views
--------------

``make handoff`` ran from a second clean clone of commit 3967f8a at the same time (flow run 44). It rebuilt the same layout and wrote and read back every view in 26 minutes on four threads. Every register and SRAM macro of both clocks has a rising clock arrival in both modes at both corners, and a hold path reaches a scan input behind each of the seven clock gates in ``scan_shift``. The models follow the flat layout within 12.5 ps on the ten compared ports. The LEF abstract carries 25 M9 straps on each rail.

Continuous integration
----------------------

``.ci/run`` passed from a clean clone of commit a7ff1eb, which differs from 3967f8a in the layout picture only, with an empty environment, in 20 minutes 29 seconds.

Second run
----------

``make signoff`` with the release bars was run again from a clean checkout of commit 06b8d2b, which differs from 3967f8a in the layout picture and documents only (flow run 45). It took 1 hour 24 minutes beside a CI run and gave the same verdict, SIGNOFF PASS with 29 checks passed, the same figures and the same results of every own check. ``.ci/run`` passed from a clean clone of 06b8d2b with an empty environment in 21 minutes 21 seconds.

Against release 1.0
-------------------

==============================  ================  ================
Figure                          Release 1.0       Release 1.1
==============================  ================  ================
Setup at SS                     +20.4 ps          +21.0 ps
Hold at FF                      +8.1 ps           +8.3 ps
Removal at FF                   +5.0 ps           +5.6 ps
Static IR drop, VDD             2.36%             1.43%
Static IR drop, VSS             2.20%             1.60%
Five-cycle read, worst stage    +238.7 ps         +273.5 ps
SLVT share                      18.10%            21.34%
Clock-pin slew at TT            32.5 ps           25.2 ps
Final utilization               77.9%             77.0%
Global-route overflow           18 tracks         24 tracks
Power at the workload           268.7 mW          269.2 mW
==============================  ================  ================

Not run
-------

The SRAM views are typical only, so paths through the macros, power and IR drop are estimates. Sign-off's DRC ran on a sample of 200 of the die's 1,000 windows. The antenna check has nothing to judge on this kit. The hand-off constraints were read with OpenROAD only.
