Four RTL faults
===============

Release 1.6 mends four faults of release 1.5's RTL: a record write left on by a stopped front end, a search that ran past the window with long jobs, and two decoder-input rates. The RTL changes were made together and the block was laid out once more by the whole flow, on the floorplan, flow and constraints of release 1.5.

Record write left on after a stop
---------------------------------

A report stopped in its front end, by a cutting header or by an early or late ``dec_in_last``, clears the record builder's ``wr_pre_valid`` with ``front_abort``. ``wr_valid`` and ``wr_last`` were cleared only by ``rst_n``. A stop in a cycle with ``wr_pre_valid`` high loaded ``wr_valid`` at the last edge that ``u_build_gate`` gave, and the builder's clock then stopped with the write still valid. The crossbar, clocked for the other context's search, wrote that record into its bank in every cycle until the next ``front_start``, without the warning on ``wr_pre_valid``. Lanes that read the bank got the bank's old word, a record of the other context, and scored it.

On the RTL of release 1.5, the new stimulus of ``back_to_back`` (sixteen reports stopped at beats 600 to 2,555 while their records are written during a full-window search) stopped at once on the crossbar's assertion::

   %Error: candidate_crossbar.sv:147: Assertion failed ... record write met a lane read on one bank

Run on past the assertion, 6 of the 16 stops left a write on and 4 searched reports got a wrong list, such as ``report 6 beat 0: 1c0cc131, expected 140d4131``.

``wr_valid``, ``wr_last`` and ``builder_done`` are now cleared by ``front_abort`` as well (commit 8a3a55e). Every register of a gated unit that another unit reads was then checked for the same hazard, since each unit's clock stops right after ``front_abort``, ``builder_done`` or ``search_done``. One more was found: ``corr_abort`` in the correlator could be loaded at the last edge if the ingest overtook the correlator in the cycle of ``front_abort``, and would then abort the next report at its start. It is no longer loaded in that cycle. That coincidence was found by reading the RTL and was not reproduced in simulation.

Long search jobs
----------------

A job is charged to the window when it is handed out, and jobs are handed out while the summed cost is below 4,608 x ``LANES``. At ``PAIR_POOL`` 1,024 a pair job streamed up to 1,023 combinations on one lane, so the last jobs ran up to about 1,000 cycles past the window while the other lanes waited, and a search took 5,100 to 5,600 cycles. With three reports back to back, the second report waits for the first one's search and then runs its own, so both overruns add up.

A stream longer than 256 combinations is now handed out as jobs of 256 with the same prefix and a last job with the rest, each charged as a job (*Cooma-EEPP specification*, Search). This changes the tested set only for pools above 257. The reference model implements the rule on its own and the RTL's job order equals a listing of the rule for every pair pool and 1,358 triple pools.

==============================================================  ===========  ===========
Longest latency of three reports with ``PAIR_POOL`` 1,024       Release 1.5  Release 1.6
==============================================================  ===========  ===========
``back_to_back``, last three reports, ``LANES`` = 4, cycles     11,444       10,530
``long_jobs_8``, ``LANES`` = 8, cycles                          11,361       10,402
==============================================================  ===========  ===========

The worst case over every legal pool is a full window of triples with short jobs, whose prefix loads and partial rows cost a lane more than the 12 cycles that the window charges. The reference model's lane schedule, exact without record writes, gives the longest searches as 4,927 cycles (``TRIPLE_POOL`` 783, ``LANES`` = 4) and 4,911 (``TRIPLE_POOL`` 257, ``LANES`` = 8). ``make latency-scan`` runs three back-to-back reports on the RTL for every pool within 60 cycles of the longest search, 70 pools at ``LANES`` = 4 and 16 at ``LANES`` = 8::

   LANES = 4: 70 runs, longest latencies:
       4 t929 10865
   LANES = 8: 16 runs, longest latencies:
       8 t257 10900
   worst: 8 t257 10900
   LATENCY SCAN PASS

The same case at ``TRIPLE_POOL`` 257 and ``LANES`` = 8 measured 10,888 and 10,913 cycles with two other seeds in scratch runs. ``make latency-scan`` with ``LATENCY_SEED`` 82 and 83 gave 10,921 and 10,938 cycles there, and 10,819 and 10,855 at ``LANES`` = 4, so the worst case keeps 62 cycles of the limit. The scan fixes ``W`` at 50, and leaves out pools whose write-free search is more than 60 cycles shorter, although the record writes' share of a search differed by up to 180 cycles between neighbouring pools.

Decoder-input rates
-------------------

The ready prediction in ``decoder_rx`` gave 0 after every decision beat, whatever the report's mode, so the decisions of an expired or aborted report were taken one every second cycle, like those of a report that feeds the correlator. A report for a sector not held, offered one beat a cycle, took 4,860 cycles to send, and takes 2,557 now. Decision beats are now paced only for a report that feeds the correlator or has ``W`` = 0. Beats of an expired, aborted or malformed report, and the tail of an open report, go one a cycle.

After dropped beats without ``dec_in_last`` the frame phase stayed in its tail with no report open, and the prediction after the next header waited for an idle phase, so the first syndrome beat was refused for one cycle. The tail with no report open now counts as idle.

The testbench had no check of the decoder-input rate. The generator now marks each beat that the documents make the block take one a cycle, and the testbench reports such a beat when it is refused in the first cycle it is offered. On the RTL of release 1.5:

===================================================  =================================================
Run and stimulus                                     Release 1.5
===================================================  =================================================
``expired``: report for a sector not held            beat 254 refused, and 2,302 more
``expired``: report aborted after beat 552           beat 553 refused, and 2,003 more
``expired``: report aborted before its correlation   beat 254 refused
``malformed``: transfer without first or last mark,  beat 1 of the next report refused
then a report
``reset_clk``: ``rst_n`` in the decision beats, the  beat 1 of the next report refused
rest sent without ``dec_in_last``
===================================================  =================================================

Release 1.6 passes all of them, with 18,348 due beats checked in ``expired`` and none refused.

Layout and sign-off
-------------------

Flow run 91 ran ``make final`` on the mended RTL, on eight threads at 666 ps. Synthesis gave 94,732 cells against 91,372 for release 1.5, and estimated the 666 ps clock missed by 25 ps before layout. The flow ended with setup +2.7 ps at the slow corner and hold +11.6 ps at the fast one, 7 tracks of global-route overflow and no router violation. ``signoff --only slack,electrical`` on it passed under both configurations: setup +51.8 ps at 709 ps and +8.8 ps at 666 ps, hold +10.6 ps.

Release run 92, ``make signoff`` with the release bars from a clean checkout of dae94dd, was stopped by hand in synthesis, because ``runs/signoff.csv`` still held release 1.5's figures and the ``record`` check holds each within 2%: the synthesized cells alone rose by 3.7%. Record run 93 took the figures on flow run 91 under both configurations (``--record``, every check of that run passing), and they were committed in 7cff8e0.

Release run 94, ``make signoff CHECKOUT=/work/signoff-v16 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` from a clean checkout of 7cff8e0, ran from 02:01 to 03:43 while CI ran from a second clone and ``make handoff`` in the development build. The clone's final DEF equals flow run 91's byte for byte.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cooma_eepp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   SIGNOFF PASS cooma_eepp_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   worst stage: 215.4 ps at lane 3, bank 0, edge 4
   worst stage: 172.4 ps at lane 3, bank 0, edge 4
   PASS long_jobs_8 (0.7 s)
   PASS scan shift: 16 of 16 chains (5 s)
   PASS: no control output unknown after reset
   PASS eqcheck 6_final.odb (116643 cells, 30 s)

================================  ======================  ======================
Figure                            Release 1.5 (run 87)    Release 1.6 (run 94)
================================  ======================  ======================
Synthesized cells                 91,326                  94,686
Cells in the layout               114,485                 116,643
Setup at SS, 709 ps and 666 ps    +53.6 ps, +10.6 ps      +51.8 ps, +8.8 ps
Hold at FF                        +11.8 ps                +10.6 ps
Power, 1.41 GHz and 1.5 GHz       125.4 mW, 133.0 mW      125.4 mW, 133.0 mW
IR drop at 1.41 GHz, VDD and VSS  0.78%, 0.68%            0.50%, 0.52%
Longest bench latency             10,256 cycles           10,530 cycles
Coverage, lines and branches      99.4%, 99.1%            99.4%, 98.0%
Mutants, all and control          27 of 30, 20 of 20      27 of 30, 19 of 20
Global-route overflow             5 tracks                7 tracks
================================  ======================  ======================

The longest bench latency rose because ``back_to_back`` now holds three long-job reports. The new RTL draws a new set of mutants, and their survivors are described in the run record *Mutants*. Survivor 11, in the new job logic, is caught by a report that commit b4188d9 added to ``zero_stop`` after the release run (run 96, 30 of 30 with the watch bench).

Hand-off run 95, ``make handoff`` in the development build at 7cff8e0 on flow run 91's layout, wrote and read back every view with each grade's constraints in 26 minutes. The models came within 8.3 ps of the flat layout at the slow corner and 4.3 ps at the fast one, every register and SRAM had a rising clock in both modes, and the LEF abstract equals release 1.5's. CI passed from a clean clone of 7cff8e0 in 11 minutes, and from one of b4188d9 in 12 minutes.

Unchecked and open
------------------

* The gate-level simulation of sign-off runs without assertions, and only 4 of the 6 writes that release 1.5 left on in ``back_to_back`` changed a flip list, so on a netlist the first fault is seen through those 4 lists.
* A header that cuts a report, and a decision beat that ends a report early, are never marked as due, because the block cannot tell them from other beats before they arrive. The pace of dropped beats outside a transfer is not documented and not checked.
* The testbench accepts kind 0 on a list without gain when its weight equals ``W``, the answer to a window without a valid combination, which no run produces. With any other weight it fails such a list: on a copy of the RTL that sends kind 0 on every list without gain, ``back_to_back`` failed with ``no-gain header 100d4131 has kind 0 and a weight other than W``.
* The timed model gives flip lists up to 353 cycles later than the RTL in some runs, inside its race margin of 400.
* A record write issued in the cycle of ``front_abort`` completes at the crossbar's first edge after it restarts, into the stopped report's own context rows, which no search reads before they are written again.
