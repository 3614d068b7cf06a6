Mutants
=======

The first mutant run of sign-off caught 20 of 30 mutants drawn over all modules (the bar is 26) and passed the control-logic draw. The survivors changed metrics, ranking bookkeeping, overlap detection in the lanes, the status transfer, a metric's sign in the comparison tree and the pre-announced bank of record writes. The cases of that time decided their answers by clear margins, so none of those changes reached a port.

New reports were shaped so that each change shows: a singles-only report whose answer turns on a metric difference of one, a sub-block whose real error ranks tenth behind decoys in one interleaved list, reports with every metric negative, triples whose events flip a shared check on each lane, a dense context whose records stay in memory under a later overlapped search, status reads after a ring reset, and read-backs of every ring register.

============================  ===========  ===========
Draw                          Before       After
============================  ===========  ===========
all modules (bar 26 of 30)    20           27
control logic (bar 14 of 20)  18 or more   20
============================  ===========  ===========

Survivors of the whole sign-off run
-----------------------------------

The whole sign-off run on flow run 19 left three survivors in the draw over all modules. Mutant 7 sticks a job-kind bit in the pair branch of the job order, and the bit is read only by triple jobs. Mutant 18 holds the enable of candidate bank 3 at 1, which adds reads that no lane takes. Mutant 22 forces the record builder's clock gate on, so the builder's clock runs while the block is idle. The proofs that would set them aside did not finish on this design.

Mutants 18 and 22 change power and no port, so the bench now checks the power rules that the specification gives in its sections "Clocks and modes" and "Candidate read". A watch bound to every clock gate fails the run when a gated clock makes an edge while the block is idle. A watch bound to every candidate bank fails it when the bank is clocked while the block is idle, or enabled in reset from the third edge on. The testbench marks reset and idle from what it sees at the ports, on the falling clock edge. Sign-off does not let the main testbench reach inside the design, so the watches are bound by a second bench, ``cooma_eepp_power_tb``, which wraps the main one. It runs the ``back_to_back`` and ``reset_clk`` cases, about a second each, and counts for coverage and mutants. Each of its runs also fails unless it watched 7 gates and 8 banks and saw at least one idle cycle and one bank edge in reset.

Mutant 7 is not caught, and no bench can catch it. The stuck bit makes a pair job step the second prefix index as a triple job would. That index goes out with every pair job, but a lane reads its second prefix only in the second load of a triple job. A search follows its singles with pairs or with triples, never both, and both the search start and the switch to triples set the index afresh. The mutant therefore changes no port, no macro pin and no clock-gate pin. In the mutant simulation the design is flattened, so a watch cannot see the index either. It stays a survivor until the sign-off's proof decides it.

You can repeat the run below with ``signoff run signoff/cooma_eepp.toml --only bench,coverage,mutants``. It used the RTL and cases of the whole sign-off run, with the watch bench added.

::

   PASS  bench        15 of 15 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  mutants      2 of 2 items passed, 566 s
   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   18,all,caught,cooma_eepp_power_tb.test=reset_clk,... bank_request_enable[3] stuck at 1 at pin ce_in ...
   22,all,caught,cooma_eepp_power_tb.test=reset_clk,... u_build_gate.enable stuck at 1 at pin ENA ...
   [2000] %Error: ... g_bank[3].u_sram.u_macro.u_bank_watch: candidate bank enabled in reset
   [76000] %Error: ... u_build_gate.u_cell.u_gate_watch: gated clock ran while no report was in the block

============================  ===============================  =================================
Draw                          Whole sign-off run, flow run 19  With the watch bench
============================  ===============================  =================================
all modules (bar 26 of 30)    27                               29
control logic (bar 14 of 20)  20                               20
lines covered                 99.4%                            99.4%
branches covered              99.1%                            99.1%
============================  ===============================  =================================

All 11 runs of the main bench pass. Mutants 18 and 22 fail both runs of the watch bench, and a copy of the watch bench without its bind statements fails on its own count of watches. At a release, sign-off counts only the design's own bench, and by that bench the draw over all modules stays at 27 of 30. The netlist simulations run the main bench alone, so the watches were not run on the synthesized or final netlist. The whole sign-off run was not repeated.

Survivors of release 1.6
------------------------

The RTL of release 1.6 draws a new set of mutants. Release run 94 (commit 7cff8e0, ``--release``) caught 27 of 30 over all modules and 19 of 20 in the control logic:

::

   survivor 11 (all): rtl/sched_job_order.sv:138: u_scheduler.u_order.first_index[4] stuck at 0 in 'first_index + 10'd257', in the logic of u_scheduler.u_order.stream_last
   survivor 19 (all): rtl/sram_256x128.sv:12: u_crossbar.bank_request_enable[3] stuck at 1 at pin ce_in of u_crossbar.g_bank[3].u_sram.u_macro
   survivor 23 (all): rtl/clock_gate.sv:10: u_build_gate.enable stuck at 1 at pin ENA of u_build_gate.u_cell
   survivor 98 (control): rtl/correlator_bank.sv:59: u_rx.front_start stuck at 1 in 'reading || front_start', in the logic of u_correlator.watch

Mutant 11 ends the first job of the next pair row 16 combinations early when the old first index has bit 4 set. The later jobs of the row follow on from it and the last one still ends at the pool's end, so a row handed out whole is still tested whole and the window count is unchanged. Only a window that ends after a job that is not its row's last loses 16 combinations. ``zero_stop`` now holds such a report: with ``PAIR_POOL`` 528 the window ends after the first job of row 32, and the only zero-weight pair, (32, 288), is its last combination. On a copy of the RTL with the mutation the run fails (``report 7: 2 beats, expected 3``) and on the RTL it passes.

Mutants 19 and 23 are the candidate-bank enable and the record builder's gate of the earlier draw, and the watch bench catches them as before. Mutant 98 forces the correlator's overtake watch on while it is not reading. The correlator is clocked only while a report is in the front end, after a normal end its word count of 4,608 lies beyond every ingest write, and after an overtake the repeated stop meets a correlation that has already stopped and is masked in the abort cycle. A bench copy that printed every cycle in which the mutant's overtake differs found six, all in ``expired``, all in such cycles, and every run passed. Only ``scan_en`` held high during traffic, which is not a functional mode, opens the gate while the block is idle. No bench catches mutant 98.

``signoff run signoff/cooma_eepp.toml --only lock,design,bench,coverage,mutants`` on commit b4188d9 (run 96), with the new ``zero_stop``:

::

   all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   19,all,caught,cooma_eepp_power_tb.test=reset_clk,...bank_request_enable[3] stuck at 1 at pin ce_in ...
   23,all,caught,cooma_eepp_power_tb.test=reset_clk,...u_build_gate.enable stuck at 1 at pin ENA ...

At a release, sign-off counts the design's own bench alone, which now catches 28 of 30 over all modules.

Survivors of release 1.7
------------------------

The RTL of release 1.7 adds the search time limit and one branch of the decoder input's ready prediction. Release run 99 (commit d6b142e, ``--release``), and CI on the same commit, caught 28 of 30 over all modules with the design's own bench (the watch bench catches the other two, the bank enable and the builder's gate as before) and 18 of 20 in the control logic:

::

   survivor 94 (control): rtl/decoder_rx.sv:548: 'report_open | header_free' stuck at 1 in 'ready_after = report_open | header_free;', in the logic of u_rx.ready_after
   survivor 99 (control): rtl/correlator_bank.sv:59: u_rx.front_start stuck at 1 in 'reading || front_start', in the logic of u_correlator.watch

Mutant 99 is mutant 98 of release 1.6. Mutant 94 holds the value of the new branch at 1. That branch is taken only when the frame is in its decision phase. A frame reaches that phase only through a header that was taken, which opens the report, and the report closes only on ``dec_in_last``, on a cutting header or on a reset, each of which leaves the decision phase in the same cycle. A cutting header waits in the beat register with ``dec_in_ready`` low until it is taken. So ``report_open`` is 1 whenever the branch is taken, and the mutant changes no port. The sign-off's proof did not decide it within its budget. No bench catches mutant 94.

A fault at the end of a block row
---------------------------------

A one-line fault in the record builder passed every run of the bench at commit 1e983ea:

::

   rtl/record_builder.sv, line 407
   old: if (plan_start >= 8'd142) begin
   new: if (plan_start > 8'd142) begin

A record stores the syndrome bits of checks ``144 r + (start + j) mod 144`` for ``j`` = 0 to 2 of each run, and its weight change counts those that the event flips (*Cooma-EEPP specification*, Normal operation, Records). The line decides whether the third check wraps to the start of the block row. With the fault, a run that starts at offset 142 takes its third check from the unwrapped place, the next row's first check, instead of the row's offset 0. The record's weight change goes wrong only if the event flips its third bit and the two checks hold different syndrome bits, and an answer changes only if such a record decides the report. On a copy of the RTL with the fault all twelve four-lane runs passed.

``zero_stop`` now holds three more corrected reports (7 to 9, commit 06ca9f6): single ``+++`` errors inside their columns, each with one run that starts at offset 141, 142 or 143 of a block row other than the last. The generator takes an error only where each wrapped check's syndrome bit differs from that of the next row's check at the unwrapped place, and where the third check of the run at 141 differs from the row's offset 1, where a wrong wrap would take it (*Bench cases*, Stimulus). ``zero_stop`` was run on copies of the RTL with the fault and with four more changes to the same lines, tried by hand, on the cases of commit 06ca9f6 and again on those of commit 44d9534, below:

==================================================  ===========================================  ===========================================
Change                                              ``zero_stop``, 06ca9f6                       ``zero_stop``, 44d9534
==================================================  ===========================================  ===========================================
line 407, ``> 8'd142`` (the fault)                  fails: ``report 8 beat 0: 04008d12,``        fails at report 8, as before
                                                    ``expected 04000c12``
line 407, ``>= 8'd141``                             fails: ``report 7 beat 0: 04008d11,``        fails at report 7, as before
                                                    ``expected 04000c11``
line 400, ``== 8'd144`` (second check never wraps)  fails: ``report 9 beat 0: 04008d11,``        fails at report 9, as before
                                                    ``expected 04000c11``
line 400, ``>= 8'd142``                             passes                                       fails: ``report 10 beat 0: 04008912,``
                                                                                                 ``expected 04000812``
line 409, ``bit_base`` without ``plan_start[0]``    passes                                       fails: ``report 11 beat 0: 04008911,``
                                                                                                 ``expected 04000811``
==================================================  ===========================================  ===========================================

The change to line 400 that stops every wrap of the second check was already caught before, by ``header_flags`` and by the thinned sub-block of ``zero_stop``. The last two changes each read a check of a run from the row's offset 0: the second check of a run at 142 and the third check of a run at 143. Offset 0 is the place of the same run's third or second check. A record stores the syndrome bits of all three checks whether or not the event flips them, and counts only the flipped ones in its weight change (*Cooma-EEPP specification*, Normal operation, Records). A ``+++`` single flips every check of its run, so the two places hold the same syndrome bit, and every row-end single of commit 06ca9f6 is a ``+++`` error. The two changes passed those cases because no report held a single error of a two-bit or ``+0+`` event with a run at those offsets.

Commit 44d9534 adds two such singles to ``zero_stop`` as reports 10 and 11, and leaves reports 1 to 9 unchanged: a ``++`` error whose run starts at offset 142 of a block row, which flips offsets 142 and 143 and leaves offset 0 satisfied, and a ``+0+`` error whose run starts at offset 143, which flips offsets 143 and 1 and leaves offset 0 satisfied (*Bench cases*, Stimulus). Each report's syndrome weight ``W`` is 8, and each error's record lowers it by 8. With either change the record reads the satisfied offset 0 in place of one of its unsatisfied checks, its weight change is -6, and the report loses its zero. Both changes now fail, as the table shows. On the RTL all twelve four-lane runs pass, and the model's checks pass on the new cases.

``signoff run signoff/cooma_eepp.toml --only lock,design,bench,coverage,mutants`` on the cases of commit 06ca9f6 (run 101):

::

   PASS  bench        16 of 16 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 78 s
         note: lines: 99.5% by the design's own bench alone, which is what binds at a release
         note: branches: 98.1% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 406 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release
   figures: bench_flip_latency_cycles=9115 bench_cycles=1.3918e+05

The sign-off's own draw does not hold the fault, so its counts are those of release run 99: 28 of 30 over all modules and 18 of 20 in the control logic with the design's own bench, with the same two control survivors, 94 and 99. The bench figures equal those recorded on flow run 97.

The same checks on the cases of commit 44d9534 (run 102):

::

   PASS  bench        16 of 16 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 49 s
         note: lines: 99.5% by the design's own bench alone, which is what binds at a release
         note: branches: 98.1% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 286 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release
   figures: bench_flip_latency_cycles=9115 bench_cycles=1.3918e+05

The counts, survivors and bench figures are those of run 101.
