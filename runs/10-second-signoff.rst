Whole sign-off runs on flow runs 18 and 19
==========================================

Two whole sign-off runs were made on this repository's history, on four and six cores, with both modes at SS, TT and FF, with ``--record`` so that the run writes its main figures to ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/cooma_eepp.toml --record --out build/signoff/full2 -j 4   # flow run 18, commit 2cd92fd
   signoff run signoff/cooma_eepp.toml --record --out build/signoff/full4 -j 6   # flow run 19, commit 2911d69

Run on flow run 18
------------------

The RTL, constraints and flow were those of commit 2cd92fd: all 46 SRAMs on the register tree and the two-stage sample read (record of all SRAMs on the register tree). The run took 2 hours 25 minutes; the mutant draw alone took 1 hour 51 minutes beside the other checks.

============  ========  ==================================================================
Check         Verdict   Figures and notes
============  ========  ==================================================================
lock          pass
design        pass
bench         pass      11 runs on the RTL; longest flip latency 10,256 cycles
coverage      pass      99.4% of lines, 99.1% of branches
size          pass      92,268 synthesized cells
structure     pass
equiv         pass      scan held off; scan outputs not compared
rtl           pass      392 of 54,988 compare points rest on 20,000 random cycles
crossings     pass      9 of 9; the reset assertion is listed as "other" and not verified
placement     pass      112,972 placed cells, 51.1% of the core less macros by sign-off's count
macros        pass
grid          pass
parasitics    pass
corners       pass      one set of RC rules serves the slow and the fast corner
slack         fail      func: setup +29.5 ps at SS, hold +7.9 ps at FF; scan_shift: setup
                        +453 ps at SS, worst hold -0.6 ps at FF, the removal of
                        ``ring_rst_n`` at its synchronizer
electrical    pass
sdc           pass
constrained   pass
exceptions    pass      18 exceptions over 4,538 endpoints
power         pass      268.7 mW, of which 253.7 mW is the SRAM power that the limits state
                        (estimate)
ir            pass      1.85% (11.7 mV) on VDD and 1.91% (12.1 mV) on VSS, at the syndrome
                        map, fed over the 26 M9 pin straps of each rail
lvs           pass      the SRAMs are black boxes; ASAP7 has no LVS deck, so metal and vias
                        were traced to the cells' pins
clocks        fail      only for a pending row with nothing under it: worst clock-pin slew
                        at TT 30.3 ps against 60, clock skew 34 ps, port skew 8.5 ps at SS
routing       pass      no router violation by sign-off's count
drc           pass      219 of the die's 1,092 windows; 130,798 markers in 17 rules that
                        stock blocks break too are not judged
gatesim       pass
mutants       pass      27 of 30 over all modules (90%) and 20 of 20 in control logic
goals         pass      longest flip latency 10,256 against 11,000
record        fail      only for a pending row with nothing under it; 15 figures written
============  ========  ==================================================================

The verdict was SIGNOFF FAIL: 26 checks passed; slack, clocks and record failed. The clock-slew miss of the first whole run is gone: the worst clock pin is now a crossbar register at 30.3 ps, where it was 60.246 ps at the syndrome map's register, because every SRAM clock pin has its own leaf buffer. The two pending rows that had nothing left under them (the clock slew and the record) were removed, as was the own row for the sample banks' macro tree.

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 1656 s
           fail removal/scan_shift/FF: -0.000619 ns (at least 0), ring_rst_n to u_ring_reset.first_stage$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.001228 ns in all
   FAIL  clocks       16 of 17 items passed, 3551 s
           fail pending/slew/*: nothing fails under the pending row cooma_eepp:clocks:slew/*: remove the row
   PASS  mutants      2 of 2 items passed, 6678 s
           note: survivor 7 (all): rtl/sched_job_order.sv:90: u_scheduler.u_order.kind[0] stuck at 0 in 'KIND_PAIR: begin', ...
           note: survivor 18 (all): rtl/sram_256x128.sv:12: u_crossbar.bank_request_enable[3] stuck at 1 at pin ce_in of ...
           note: survivor 22 (all): rtl/clock_gate.sv:10: u_build_gate.enable stuck at 1 at pin ENA of u_build_gate.u_cell

The removal miss led to flow run 19 (record of all SRAMs on the register tree). The three surviving mutants are those of the mutant record: a job-kind bit read only by triple jobs, a candidate bank enable stuck on, which adds reads that no lane takes, and the record builder's clock gate forced on. The last two change power, not any port; no bench run tells them apart, and they stand as listed weaknesses of the bench.

Run on flow run 19
------------------

The sources that sign-off reads were those of commit 2911d69, and the layout was flow run 19. A first attempt on run 19 (``full3``) was stopped, because a hand-off build rewrote the flow's results while it ran and its DRC and LVS found no GDS; the run below started after the results were rebuilt, identical to run 19 up to the clock tree's database and in every final figure. It took 1 hour 25 minutes on six cores.

============  ========  ==================================================================
Check         Verdict   Figures and notes
============  ========  ==================================================================
lock          pass
design        pass
bench         pass      11 runs on the RTL; longest flip latency 10,256 cycles
coverage      pass      99.4% of lines, 99.1% of branches
size          pass      92,268 synthesized cells
structure     pass
equiv         pass      scan held off; scan outputs not compared
rtl           pass      16,603 of 16,995 registers' next states proved; 392 of 54,988
                        compare points rest on 20,000 random cycles
crossings     pass      9 of 9; the reset assertion is listed as "other" and not verified
placement     pass      112,760 placed cells, 51.1% of the core less macros by sign-off's count
macros        pass
grid          pass
parasitics    pass
corners       pass      one set of RC rules serves the slow and the fast corner
slack         pass      func: setup +15.8 ps at SS, hold +8.0 ps at FF; scan_shift: setup
                        +438 ps at SS, hold +7.8 ps at FF
electrical    pass
sdc           pass
constrained   pass
exceptions    pass      18 exceptions over 4,538 endpoints
clocks        pass      worst clock-pin slew at TT 29.1 ps against 60; clock skew 34 ps;
                        port skew 9.1 ps at SS against 35.5
power         pass      268.8 mW, of which 253.7 mW is the SRAM power that the limits state
                        (estimate)
ir            pass      1.85% (11.7 mV) on VDD and 1.91% (12.1 mV) on VSS, at the syndrome
                        map, fed over the 26 M9 pin straps of each rail
lvs           pass      the SRAMs are black boxes; ASAP7 has no LVS deck, so metal and vias
                        were traced to the cells' pins
routing       pass      no router violation by sign-off's count
drc           pass      219 of the die's 1,092 windows; 128,656 markers in 17 rules that
                        stock blocks break too are not judged
gatesim       pass
mutants       pass      27 of 30 over all modules (90%) and 20 of 20 in control logic; the
                        same three survivors as on run 18
goals         pass      longest flip latency 10,256 against 11,000
record        n/a       15 figures written to ``runs/signoff.csv``
============  ========  ==================================================================

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1168 s
   PASS  clocks       16 of 16 items passed, 2490 s
   PASS  drc          3 of 3 items passed, 4597 s
           note: the deck ran on 219 of the die's 1092 windows; --seed draws others
   figures: ... setup_slack_ns=0.015841 hold_slack_ns=0.007774 ...
   SIGNOFF PASS cooma_eepp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict was SIGNOFF PASS. Sign-off does not judge the project's own targets; of those, utilization (53.3% against 62%) stays open, with the router's 110 notch-edge markers and the locked cell count, in the pending list.
