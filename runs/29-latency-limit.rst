Search time limit and the tail of a long transfer
=================================================

Release 1.7 mends two faults that release 1.6 left in the RTL: a report that waited for an overlapped search could answer after 11,000 cycles at eight lanes, and beat 2,557 of a transfer that runs on past its decisions was refused for one cycle. Both changes were made together, and the block was laid out once more by the whole flow, on the floorplan, flow and constraints of release 1.6.

Two searches under record writes
--------------------------------

The window counts combinations and charges each pair or triple job 12 cycles, so it bounds the search time only while the lanes get every turn. The record builder of the next report writes its 1,024 records while the search runs, and each write takes the turn of the lane that would read that bank. That lane reads the record on its next visit, eight cycles later, and every later record of its job on that bank slips with it, so one write costs its lane 1 to 8 cycles. At eight lanes with ``TRIPLE_POOL`` 257 a search of 4,868 cycles without writes took about 5,490 with them.

A report whose header is taken when the previous record builder finishes waits for the whole of the previous search, which the report's own record writes slow down, and then runs its own search under the record writes of the report after it. Its latency holds two slowed searches. On release 1.6's RTL the new ``back_to_back_8`` run, twelve groups of reports for sectors A, B and A back to back at full rate with ``TRIPLE_POOL`` 257 and ``LANES`` = 8, failed in three groups::

   171174 ERROR report 8 answered after 11016 cycles
   227171 ERROR report 14 answered after 11007 cycles
   395160 ERROR report 32 answered after 11003 cycles

Those data were rare. Of 864 random groups tried on release 1.6's RTL, one went over 11,000 cycles. The run holds groups from seeds 0 to 6 and five groups chosen among the 864 for a late second list, and in the run three of them go over. Release 1.6's scan, with one data set for each pool and ``W`` = 50, had seen at most 10,938.

The scheduler now stops every search in its cycle 5,440, through the stop that a zero-weight result raises, and hands out no job in cycle 5,439 (commit 27ab2d6). A search then ends at most 5,453 cycles after its start, and the worst latency is 1 + 5,453 + 2 + 5,453 + 6 = 10,915 cycles for every legal input (*Cooma-EEPP specification*, Timing of a report). Below the limit nothing changes. The reference model's lane schedule ends every legal write-free search by cycle 4,913, and the RTL's lanes, which queue their next job, ended the searches compared 40 to 160 cycles earlier than the model. A search that reaches the limit returns the best of the combinations issued before it. The generator therefore gives every report that may reach the limit a single error among random unsatisfied checks, and checks that the best combination of its whole window is that single, which every cut keeps.

The limit was measured on a copy of the RTL set to 5,000 cycles: the middle report of the last three in ``back_to_back`` answered after 10,030 cycles, two stopped searches and a header-only list (2 x 5,000 + 30).

===============================================================  ===========  ===========
Longest latency                                                  Release 1.6  Release 1.7
===============================================================  ===========  ===========
``back_to_back_8``, ``LANES`` = 8, ``TRIPLE_POOL`` 257, cycles    11,016       10,911
``make latency-scan``, ``LANES`` = 8 (16 pools)                  10,938       10,911
``make latency-scan``, ``LANES`` = 4 (70 pools)                  10,865       10,833
Bench runs at ``LANES`` = 4                                      10,530       10,532
===============================================================  ===========  ===========

The scan's figures of release 1.6 are its worst over three seeds of random checks at ``W`` = 50. Release 1.7's scan gives each report a single error among 20 to 120 random checks, one seed::

   LANES = 4: longest latency 10833 cycles, run t985
   LANES = 4: 0 searches that waited for the one before ran to the time limit
   LANES = 8: longest latency 10911 cycles, run t257
   LANES = 8: 1 searches that waited for the one before ran to the time limit
   LATENCY SCAN PASS

The count takes only searches whose list came 5,455 cycles after the list before. In the ``TRIPLE_POOL`` 257 run both overlapped searches ran to the limit, as 10,911 = 1 + 5,453 + 2 + 5,453 + 2 shows for a list of a header and one data beat.

Beat 2,557 of a long transfer
-----------------------------

The decoder input predicts ``dec_in_ready`` one cycle ahead from its registers and from the mark bits of the beat being taken. After the last decision beat of a report that feeds the correlator, taken without ``dec_in_last``, the prediction still paced the decisions, because it saw only the registered beat before it. Beat 2,557 waited one cycle, and the beats after it went one a cycle. Release 1.6 had mended the same prediction for expired and aborted reports. The reference model recorded the fault as a rule, with the beats due at once only from the second one after beat 2,556.

The prediction now counts the beat being taken (``frame_count_next``), and when that beat is the last decision beat without ``dec_in_last`` it takes the next beat at once (commit 27ab2d6). The model marks beat 2,557 and every later beat of a long transfer as due, for a held sector, a sector not held and ``W`` = 0. On release 1.6's RTL::

   129211 ERROR dec.hex line 14633 (beat 2557 of report 7) refused in the first cycle it was offered
   152540 ERROR dec.hex line 25061 (beat 2557 of report 11) refused in the first cycle it was offered

in ``malformed`` at four lanes (a held sector, and a report with ``W`` = 0 that ends on beat 2,557), and ``beat 2557 of report 4`` in ``long_jobs_8`` at eight. A sector not held was already taken at once by release 1.6. Release 1.7 passes every run at both lane counts.

Layout and sign-off
-------------------

Flow run 97 ran ``make final`` on the mended RTL, on eight threads at 666 ps. Synthesis gave 90,907 cells against 94,732 for release 1.6 (the sign-off count is 90,861 against 94,686), and estimated the 666 ps clock missed by 19 ps before layout. The flow ended with setup +8.8 ps at the slow corner and hold +12.4 ps at the fast one, 10 tracks of global-route overflow and no router violation. ``signoff --only slack,electrical`` on it passed under both configurations: setup +57.4 ps at 709 ps and +14.4 ps at 666 ps, hold +11.9 ps. Record run 98 took the figures on flow run 97 under both configurations, every check of that run passing, and they were committed in d6b142e.

Release run 99, ``make signoff CHECKOUT=/work/signoff-v17 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` from a clean checkout of d6b142e, ran from 06:10 to 07:56 while CI ran from a second clone and ``make handoff`` in the development build. The clone's final DEF equals flow run 97's byte for byte.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2883 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cooma_eepp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   SIGNOFF PASS cooma_eepp_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   PASS: SLVT share 21.69% of 114006 cells, limit 25%
   worst stage: 258.5 ps at lane 3, bank 0, edge 4
   worst stage: 215.5 ps at lane 3, bank 0, edge 4
   PASS long_jobs_8 (0.6 s)
   PASS back_to_back_8 (3.1 s)
   PASS scan shift: 16 of 16 chains (5 s)
   PASS: no control output unknown after reset
   PASS eqcheck 6_final.odb (114006 cells, 24 s)

================================  ======================  ======================
Figure                            Release 1.6 (run 94)    Release 1.7 (run 99)
================================  ======================  ======================
Synthesized cells                 94,686                  90,861
Cells in the layout               116,643                 114,006
SLVT share                        15.71%                  21.69%
Setup at SS, 709 ps and 666 ps    +51.8 ps, +8.8 ps       +57.4 ps, +14.4 ps
Hold at FF                        +10.6 ps                +11.9 ps
Power, 1.41 GHz and 1.5 GHz       125.4 mW, 133.0 mW      125.8 mW, 133.4 mW
IR drop at 1.41 GHz, VDD and VSS  0.50%, 0.52%            0.50%, 0.58%
Longest bench latency             10,530 cycles           10,532 cycles
Coverage, lines and branches      99.4%, 98.0%            99.5%, 98.1%
Mutants, all and control          27 of 30, 19 of 20      28 of 30, 18 of 20
Global-route overflow             7 tracks                10 tracks
================================  ======================  ======================

The survivors of the new draw are described in the run record *Mutants*. Control survivor 94 lies in the new branch of the decoder input's prediction and changes no port. Hand-off run 100, ``make handoff`` in the development build at d6b142e on flow run 97's layout, wrote and read back every view with each grade's constraints in 28 minutes. The models came within 9.7 ps of the flat layout at the slow corner and 6.8 ps at the fast one, and the LEF abstract equals release 1.6's. CI passed from a clean clone of d6b142e in 13 minutes 36 seconds, beside the release run.

Unchecked and open
------------------

* The limit is reached only under the record writes of an overlapping report, and no run at four lanes reaches it: the longest scanned latency there, 10,833 cycles, had no search at the limit. So the sign-off bench, which runs at four lanes, cannot see a scheduler that ignores the limit, and only ``back_to_back_8`` and the scan at eight lanes can.
* Which combinations a search that reaches the limit has tested depends on the cycle of each record write, which the timed model does not know. The bench checks such lists only where the best combination of the window is a single. ``LAST_TESTED`` after such a search is not predicted.
* The reference model's lane schedule is an upper bound of the RTL's lanes, not an exact copy. It was compared with the RTL on two write-free full windows.
* The model's latency bound of a report that waits for an overlapped search is 10,993 cycles, against the 10,915 that the RTL can give, so a larger allowance would stop the generator.
* The time limit leaves 85 cycles of the 11,000. No search without record writes comes within 500 cycles of it.

Document corrections
--------------------

Some sentences of the specification (Search) and the interface (Report outcomes and Meetings) still described a search that always runs its whole window. They said that every job handed out is finished, that every combination of the window is scored when no zero is found, and that a zero-weight combination in the window is always returned with status 0. A search stopped by the time limit leaves the rest of its jobs in flight untested and can miss a zero-weight combination late in its window. It is then answered best effort with the best of what it tested. Those sentences now state the exception, the Report outcomes rows speak of combinations tested, and the design-review answer on job costs says the tested set is independent of timing only below the limit.

No RTL, testbench or layout changed, so the figures above stand, and no run was made for this correction. No bench run plants a zero-weight combination behind a search that reaches the limit (see the second item under Unchecked and open).
