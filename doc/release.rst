Release notes
=============

Release 1.7
-----------

Release 1.7 mends two faults of release 1.6's RTL and lays the block out again by the whole flow, on the floorplan, flow and constraints of release 1.6. One layout, built at 666 ps, is signed off under both grades' configurations as before.

What changed, and why:

- Every search stops 5,440 cycles after its start, as it does after a zero-weight result (*Cooma-EEPP specification*, Search). The next report's record writes take lane turns that the window does not count, and a report that waited for such a search and then ran its own under the following report's writes answered after up to 11,016 cycles at eight lanes. With the limit the worst latency is 10,915 cycles for every legal input (*Cooma-EEPP specification*, Timing of a report). A search without record writes never comes near the limit, so its tested set and list are as before. A search that reaches it returns the best of the combinations tested by then.
- After the last decision beat of a report is taken without ``dec_in_last``, beat 2,557 is taken at once. It was refused for one cycle.
- The testbench has a new run at ``LANES`` = 8, ``back_to_back_8``, and ``malformed`` and ``long_jobs_8`` carry transfers that run on past beat 2,556. Each failed on release 1.6's RTL. Reports whose search may reach the limit carry a single error among random unsatisfied checks, so that their list does not depend on where the search is cut.

Release 1.7 has no tag. ``make signoff`` from one clean checkout of commit d6b142e with the release bars built the layout at 666 ps and gave SIGNOFF PASS under both configurations, 29 checks passed and none failed under each, and every project check passed (run record *Search time limit and the tail of a long transfer*, release run 99). The clone's final DEF equals that of flow run 97, on which the ``record`` figures were taken (record run 98). ``make handoff`` on that layout wrote and read back every view with each grade's constraints (hand-off run 100), and its LEF abstract equals release 1.6's byte for byte. Rebuild release 1.7 from commit d6b142e. Commits 06ca9f6 and 44d9534, after the release run, add five reports to the ``zero_stop`` run that catch a fault and four more changes at the wrap of a block row (run record *Mutants*), and change no design file.

=====================================  ===================  ====================  ====================
Target                                 Limit                1.41 GHz (run 99)     1.5 GHz (run 99)
=====================================  ===================  ====================  ====================
Power at the workload, SS              160 mW, 170 mW       125.8 mW              133.4 mW
Setup at SS, ``func``                  709 ps, 666 ps       +57.4 ps              +14.4 ps
Hold at FF, both modes                 0 ps                 +11.9 ps, at a        the same
                                                            correlator register
Five-cycle read, worst stage at SS     5 stages             5 on all 32 pairs,    5 on all 32 pairs,
                                                            +258.5 ps             +215.5 ps
Flip list latency                      11,000 cycles        at most 10,915 by     the same
                                                            the time limit;
                                                            10,532 in the bench
                                                            runs, 10,911 in the
                                                            scan
SLVT share                             25%                  21.69%                the same layout
Static IR drop, block                  2.0% (2.5% with      0.50% VDD,            0.53% VDD,
                                       the level above)     0.58% VSS             0.62% VSS
Clock-pin slew at TT                   60 ps                32.0 ps               32.0 ps
Router violations                      none                 0                     the same layout
Spare cells                            about 1%             1,296 cells (1.14%),  the same layout
                                                            farthest register
                                                            27.3 um from a type,
                                                            reach 32.6 um
Coverage, lines and branches           90%                  99.5%, 98.1%          99.5%, 98.1%
Mutants, all and control               26 of 30, 14 of 20   28 of 30, 18 of 20    28 of 30, 18 of 20
=====================================  ===================  ====================  ====================

Open items of release 1.7:

- The time limit is reached only under the record writes of an overlapping report, and no run at four lanes reaches it, so the sign-off bench cannot see a scheduler that ignores it. ``back_to_back_8`` and the scan at eight lanes can.
- A search that reaches the limit has tested a set that depends on the record writes' timing. The bench checks such lists only where the window's best combination is a single, and does not predict ``LAST_TESTED`` after them.
- The reference model's lane schedule is an upper bound of the RTL's lanes, compared with the RTL on two write-free full windows.
- Control mutants 94 and 99 survive, each argued to change no port. Mutants 19 and 23 are caught only by the watch bench.
- The macros' full-rate power from the specification is 79% of the block's power at both grades, and the power and IR-drop figures rest on it.
- Global routing ends with 10 tracks over the adjusted capacity. Detailed routing ends with no violation.
- No ECO has been run on release 1.7's spares, which follow the rule alone.
- 382 of 17,192 register next states of the RTL check rest on random cycles. The project's equivalence checker proves the whole layout equal to the RTL.
- Sign-off's DRC samples 200 of the die's 1,000 windows.

Release 1.6
-----------

Release 1.6 mends four faults of release 1.5's RTL and lays the block out again by the whole flow, on the floorplan, flow and constraints of release 1.5. One layout, built at 666 ps, is signed off under both grades' configurations as before.

What changed, and why:

- The record builder's write is cleared when a report is stopped in its front end. A stop in the cycle before a record write left the write on after the builder's clock had stopped, and the crossbar then wrote that record into its bank in every cycle of the other context's search, so lanes scored a wrong record and the flip list could change (*Cooma-EEPP interface*, Requests that meet). The correlator's overtake flag is not loaded in the stop cycle either, for the same reason.
- A pair or triple stream longer than 256 combinations is handed out as jobs of 256 and a last job with the rest (*Cooma-EEPP specification*, Search). With ``PAIR_POOL`` 1,024 the last jobs of a search ran up to 1,000 cycles past the window on one lane, and three such reports back to back missed the latency limit of 11,000 cycles. The window's count changes for pools above 257.
- Beats of an expired, aborted or malformed report are taken one a cycle, as the interface states. Their decisions went one every second cycle.
- After beats dropped without ``dec_in_last``, the first syndrome beat of the next report is taken at once. It was refused for one cycle.
- The testbench checks the decoder-input rate of every beat that the documents make the block take one a cycle, and its runs gained the four faults' stimulus, with a run at ``LANES`` = 8. ``make latency-scan`` gives the worst latency over every legal pool at both lane counts, 10,938 cycles over three seeds.

Release 1.6 has no tag. ``make signoff`` from one clean checkout of commit 7cff8e0 with the release bars built the layout at 666 ps and gave SIGNOFF PASS under both configurations, 29 checks passed and none failed under each, and every project check passed (run record *Four RTL faults*, release run 94). The clone's final DEF equals that of flow run 91, on which the ``record`` figures were taken (record run 93). ``make handoff`` on that layout wrote and read back every view with each grade's constraints (hand-off run 95), and its LEF abstract equals release 1.5's byte for byte. Rebuild release 1.6 from commit 7cff8e0. Commit b4188d9, after the release run, adds a report to the ``zero_stop`` run that catches a surviving mutant and changes no design file.

=====================================  ===================  ====================  ====================
Target                                 Limit                1.41 GHz (run 94)     1.5 GHz (run 94)
=====================================  ===================  ====================  ====================
Power at the workload, SS              160 mW, 170 mW       125.4 mW              133.0 mW
Setup at SS, ``func``                  709 ps, 666 ps       +51.8 ps              +8.8 ps
Hold at FF, both modes                 0 ps                 +10.6 ps, at an SRAM  the same
                                                            input
Five-cycle read, worst stage at SS     5 stages             5 on all 32 pairs,    5 on all 32 pairs,
                                                            +215.4 ps             +172.4 ps
Flip list latency                      11,000 cycles        10,530 cycles in the  the same
                                                            bench runs, 10,938
                                                            over all legal pools
SLVT share                             25%                  15.71%                the same layout
Static IR drop, block                  2.0% (2.5% with      0.50% VDD,            0.53% VDD,
                                       the level above)     0.52% VSS             0.55% VSS
Clock-pin slew at TT                   60 ps                33.8 ps               33.8 ps
Router violations                      none                 0                     the same layout
Spare cells                            about 1%             1,248 cells (1.20%),  the same layout
                                                            farthest register
                                                            26.9 um from a type,
                                                            reach 32.6 um
Coverage, lines and branches           90%                  99.4%, 98.0%          99.4%, 98.0%
Mutants, all and control               26 of 30, 14 of 20   27 of 30, 19 of 20    27 of 30, 19 of 20
=====================================  ===================  ====================  ====================

Open items of release 1.6:

- The macros' full-rate power from the specification is 79% of the block's power at both grades, and the power and IR-drop figures rest on it.
- Global routing ends with 7 tracks over the adjusted capacity. Detailed routing ends with no violation.
- No ECO has been run on release 1.6's spares, which follow the rule alone.
- Mutants 19 and 23 are caught only by the watch bench, control mutant 98 by no bench, and mutant 11 only by the test added after the release run.
- The worst latency keeps 62 cycles of the limit, and the scan behind it ran three seeds and the pools within 60 cycles of the longest search.
- 392 of 17,167 register next states of the RTL check rest on random cycles. The project's equivalence checker proves the whole layout equal to the RTL.
- Sign-off's DRC samples 200 of the die's 1,000 windows.

Release 1.5
-----------

Release 1.5 cuts the block's power on the sustained workload to the specification's budgets, 160 mW at 1.41 GHz and 170 mW at 1.5 GHz, on the footprint of release 1.4. One layout, built at 666 ps, is signed off under both configurations as before, now with a ``power_mw`` goal in each.

What changed, and why:

- Each of the 36 sample banks, the shift table and the syndrome map has a clock gate of its own in its SRAM wrapper, open in exactly the cycles that enable the macro (*Cooma-EEPP specification*, Clocks and modes). The macro's clock pin draws the same energy on every edge whether it is enabled or not, and these 38 macros drew 144 mW of release 1.4's 269 mW while the workload enables 0.38 of them a cycle (run record *Power recovery*). A testbench check fails on any enabled cycle that gives its macro no edge.
- Each SRAM clock has its cell, the gate or a buffer, at the macro's clock pin, on the leaf net of the nearest launching register within 20 um, else on the tree (*Cooma-EEPP design review*, case 35).
- The flow repairs hold again on the extracted routed layout, because the repair after global routing kept its 10 ps margin only by its estimate of the wires (case 35).
- Synthesis runs at high effort, which brought the configuration-to-correlator paths back within the cycle.
- ``ring_rst_n`` takes four delay buffers into its synchronizer, for the flow's removal margin in ``scan_shift``.
- The integration notes no longer give a figure for flat timing at the level above that no run measured (case 36), and ``runs/signoff.csv`` is recorded on the released layout (case 37).

Release 1.5 has no tag. ``make signoff`` from one clean checkout of commit a4ab04c with the release bars built the layout at 666 ps and gave SIGNOFF PASS under both configurations, 29 checks passed and none failed under each, the power goals among them, and every project check passed (run record *Release 1.5 sign-off from a clean checkout*, release run 87). Rebuild release 1.5 from commit a4ab04c. Hand-off run 88 from a clean checkout of a4ab04c stopped in the project's own read-back, which looked for a scan flop behind each of the 38 SRAM clock gates. Commit 8c5dc3e takes the gate's macro instead, hand-off run 89 found a buffer between each gate and its macro, and commit ff9407d follows it. Hand-off run 90 of ff9407d, in the same checkout with the layout of a4ab04c, wrote and read back every view with each grade's constraints, and its LEF abstract equals release 1.4's byte for byte.

=====================================  ===================  ====================  ====================
Target                                 Limit                1.41 GHz (run 87)     1.5 GHz (run 87)
=====================================  ===================  ====================  ====================
Power at the workload, SS              160 mW, 170 mW       125.4 mW (1.4:        133.0 mW (1.4:
                                                            269.0 mW)             285.9 mW)
Setup at SS, ``func``                  709 ps, 666 ps       +53.6 ps              +10.6 ps
Hold at FF, both modes                 0 ps                 +11.8 ps; SRAM        the same
                                                            inputs +12.0 ps
Five-cycle read, worst stage at SS     5 stages             5 on all 32 pairs,    5 on all 32 pairs,
                                                            +287.8 ps             +244.8 ps
Flip list latency                      11,000 cycles        10,256 cycles         10,256 cycles
SLVT share                             25%                  14.22%                the same layout
Static IR drop, block                  2.0% (2.5% with      0.78% VDD,            0.83% VDD,
                                       the level above)     0.68% VSS             0.72% VSS
Clock-pin slew at TT                   60 ps                25.2 ps               25.2 ps
Router violations                      none                 0                     the same layout
Spare cells                            about 1%             1,144 cells (1.14%),  the same layout
                                                            farthest register
                                                            26.1 um from a type,
                                                            reach 32.6 um
Coverage, lines and branches           90%                  99.4%, 99.1%          99.4%, 99.1%
Mutants, all and control               26 of 30, 14 of 20   27 of 30, 20 of 20    27 of 30, 20 of 20
=====================================  ===================  ====================  ====================

Open items of release 1.5:

- The macros' full-rate power from the specification is 79% of the block's power at both grades, and the power and IR-drop figures rest on it. The candidate banks stay clocked throughout every report, and the clock tree, Vt and sizing were not tuned for power.
- Global routing ends with 5 tracks over the adjusted capacity, each with free tracks left. Detailed routing ends with no violation.
- No ECO has been run on release 1.5's spares, which follow the rule alone.
- Mutant 7 survives, and mutants 18 and 22 are caught only by the watch bench.
- 399 of 17,123 register next states of the RTL check rest on random cycles. The project's equivalence checker proves the whole layout equal to the RTL.
- Sign-off's DRC samples 200 of the die's 1,000 windows.

Release 1.4
-----------

Release 1.4 adds a 1.5 GHz speed grade to the block on the footprint of release 1.3. One layout, built and repaired with the main clock at 666 ps, is signed off under two configurations: ``signoff/cooma_eepp.toml`` with the limits of the 1.41 GHz grade (709 ps) and ``signoff/cooma_eepp_1g5.toml`` with those of the 1.5 GHz grade.

What changed, and why:

- The block has two speed grades on one layout (*Cooma-EEPP specification*, Clocks and modes). The constraints take the main clock's period from ``CLK_PERIOD_PS``, and synthesis and the layout flow run at the shorter period, so the 1.41 GHz grade is judged on the same layout. The port budgets keep their absolute delays, and the static IR drop of the faster grade is judged with its own macro powers.
- Release 1.3's change, a best-effort list with no gain sent as its header alone, is folded into the RTL, model, bench and cases, because the layout is built again in all layers. The ECO patches and the ECO's sign-off configuration have left main. The ECO stage's scripts stay as they were last run on release 1.3 (*Cooma-EEPP ECO of release 1.3*).
- The spares are placed by the rule alone, fixed before any change is known (*Cooma-EEPP design review*, case 33). The base has no cluster for a particular change. The clusters start at 1% of the cells, and more are added until every register of the named units is within reach. The reach is 32.6 um, taken from 15% of the 666 ps cycle at SS, where release 1.3 took 35.6 um from 709 ps (*Cooma-EEPP specification*, Spare cells).
- The list of open items stands in ``tb/pending`` in place of ``signoff/pending``.
- Each release is named by its commits below, because the repository carries no tags (*Cooma-EEPP design review*, case 34).
- The repair after global routing keeps to LVT cells, hold repair after the clock tree may use the kit's HB cells, and every port has a buffer that repair keeps. Without these the layout reached 25.5% SLVT, filled 80.1% of the rows and left ``ring_in[4]`` without a buffer (run record *Closing the 1.5 GHz grade*). No RTL change was needed for 666 ps.
- ``make handoff`` writes stand-alone constraints for each grade and stops unless the LEF abstract equals release 1.3's (*Cooma-EEPP integration notes*).

Release 1.4 has no tag. ``make signoff`` from one clean checkout of commit 1cd5500 with the release bars built the layout at 666 ps and gave SIGNOFF PASS under both configurations, 29 checks passed and none failed under each, and every project check passed (run record *Release 1.4 sign-off from a clean checkout*, release run 73). ``make handoff`` from a second clean checkout of 1cd5500 wrote every view with each grade's constraints and read it back (hand-off run 74), and its LEF abstract equals release 1.3's byte for byte. Rebuild release 1.4 from commit 1cd5500.

=====================================  ===================  ====================  ====================
Target                                 Limit                1.41 GHz (run 73)     1.5 GHz (run 73)
=====================================  ===================  ====================  ====================
Setup at SS, ``func``                  709 ps, 666 ps       +58.6 ps              +15.6 ps
Hold at FF, both modes                 0 ps                 +0.9 ps               +0.9 ps
Five-cycle read, worst stage at SS     5 stages             5 on all 32 pairs,    5 on all 32 pairs,
                                                            +255.0 ps             +212.0 ps
Flip list latency                      11,000 cycles        10,256 cycles         10,256 cycles
SLVT share                             25%                  18.66%                the same layout
Static IR drop, block                  2.0% (2.5% with      1.43% VDD,            1.52% VDD,
                                       the level above)     1.47% VSS             1.56% VSS
Clock-pin slew at TT                   60 ps                30.4 ps               30.4 ps
Router violations                      none                 0                     the same layout
Spare cells                            about 1%             1,092 cells (1.03%),  the same layout
                                                            farthest register
                                                            28.2 um from a type,
                                                            reach 32.6 um
Coverage, lines and branches           90%                  99.4%, 99.1%          99.4%, 99.1%
Mutants, all and control               26 of 30, 14 of 20   27 of 30, 20 of 20    27 of 30, 20 of 20
Power at the workload                                       269.0 mW (estimate)   285.9 mW (estimate)
=====================================  ===================  ====================  ====================

Open items of release 1.4:

- Hold inside the block is least at the address of candidate bank 6, +0.9 ps at the fast corner. The level above should time the block flat there (*Cooma-EEPP integration notes*).
- Global routing ends with 5 tracks over the adjusted capacity, each with free tracks left. Detailed routing ends with no violation.
- No ECO has been run on release 1.4's spares, which follow the rule alone. A register with less setup slack than the reach's share of the cycle may need spares from more than one cluster.
- Mutant 7 (a job-kind bit read only by triple jobs) changes no port, pin or clock gate and survives. Mutants 18 and 22 are caught by the watch bench, which sign-off does not count at a release.
- 407 of 55,078 compare points of the RTL check rest on random cycles. The project's equivalence checker proves the whole layout equal to the RTL.
- Sign-off's DRC samples 200 of the die's 1,000 windows.
- ``dec_in_valid`` and ``dec_out_ready`` reach logic behind their registers within their input budget, and a level-above tool sees the notch only if its technology LEF defines an ``OVERLAP`` layer.


Releases and their commits
--------------------------

The repository holds no release tags, and a clone of main has none, so ``git checkout v1.2`` fails. Check out a release by its commit instead. The table gives the commit that each tag stands on, the commit that its release run checked out, and the commands that rebuild the release.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 18 48

   * - Release
     - Tag's commit
     - Release run
     - Rebuild from
     - Commands, after ``git checkout`` of that commit
   * - 1.0
     - e259da3 (inferred)
     - 28f7bbf, run 36
     - c36d9ea
     - ``make final``, ``make signoff``, ``make handoff``
   * - 1.1
     - b479b4e
     - 3967f8a, run 43
     - 3967f8a
     - ``make final``, ``make signoff``, ``make handoff``
   * - 1.2
     - 4853abe (inferred)
     - c0b9e36, run 47
     - c0b9e36
     - ``make final``, ``make eco``, ``make signoff`` (release 1.1's layout and the ECO), ``make handoff``
   * - 1.3
     - f0aa217 (inferred)
     - e7d59e4, run 65
     - e7d59e4
     - ``make final``, ``make eco``, ``make signoff`` (the base and the metal-only ECO), ``make handoff``
   * - 1.4
     - no tag
     - 1cd5500, run 73
     - 1cd5500
     - ``make final``, ``make signoff`` (both grades), ``make handoff``
   * - 1.5
     - no tag
     - a4ab04c, run 87
     - a4ab04c
     - ``make final``, ``make signoff`` (both grades), ``make handoff``
   * - 1.6
     - no tag
     - 7cff8e0, run 94
     - 7cff8e0
     - ``make final``, ``make signoff`` (both grades), ``make handoff``
   * - 1.7
     - no tag
     - d6b142e, run 99
     - d6b142e
     - ``make final``, ``make signoff`` (both grades), ``make handoff``

Rebuild from the commit that a release run checked out, because that is the commit that was signed off. For releases 1.1 to 1.3 the tag's commit differs from it in documents, run records and pictures only, and for 1.3 also in the make target that draws the pictures and a by-hand slack script. Release 1.0 is rebuilt from c36d9ea, from which ``make signoff`` and ``make handoff`` were run a second time with the same verdict (runs 38 and 39). Its release run on 28f7bbf came before the LEF abstract left the strip at the notch pins open, and its first hand-off ran from 7b9f068 (run record *Release sign-off from a clean checkout*).

The tags' commits were found as follows:

- ``v1.1`` stands on b479b4e, which the run record *Release 1.2 sign-off from a clean checkout* names.
- ``v1.2`` and ``v1.3`` are taken to stand on the last commit before the next release's first change: 4853abe before 0155c0a, and f0aa217 before 8a9d53e. The release notes say only that the tagged commit differs from the release run's commit in documents and pictures, and ``git diff`` from c0b9e36 to 4853abe and from e7d59e4 to f0aa217 touches nothing else.
- ``v1.0`` cannot be placed on one commit from the records. They say that c36d9ea differs from the tag in documents only, and the README first calls the release tagged at cc3360b, so the tag stands on cc3360b, 3ceda8f, 709c05d or e259da3. The table gives e259da3, the last commit before release 1.1's first change (eb03976), by the rule used for 1.2 and 1.3. The four commits hold the same sources, so any of them rebuilds the same release.

Make ``build/`` a link to a folder outside the repository before you build, and give ``make signoff`` a ``CHECKOUT`` folder beside the one that holds the locked limits, as each release's README says. Today's lock holds the limits of release 1.5, with a power goal in each grade, and no longer the top-level testbench. ``signoff lock`` passes from checkouts of a4ab04c, 7cff8e0 and d6b142e and fails from 1cd5500 and e7d59e4 on both limits files. Against the lock of release 1.5, which also held the top-level testbench, ``signoff run signoff/cooma_eepp.toml --only lock`` from checkouts of c36d9ea, 3967f8a, c0b9e36 and e7d59e4 failed on ``signoff/cooma_eepp_1g5.limits.toml`` (missing) and ``tb/cooma_eepp_tb.sv`` (changed). No rebuild of release 1.4 or earlier can give SIGNOFF PASS beside today's lock, because those releases miss the power goals. ``make final`` and ``make handoff`` were not run again from these commits for these notes.

Release 1.3
-----------

Release 1.3 of ``cooma_eepp`` is tagged ``v1.3``. ``make signoff`` from one clean checkout of commit e7d59e4 with the release bars laid out the base of release 1.3, ran the metal-only ECO on its routed database, and gave SIGNOFF PASS on both levels: the base with 29 checks passed, and the ECO's layout under its own configuration, ``[frozen]`` with ``base_layers`` and the zero-cell goals included, with 30 passed, none failed on either. Every project check passed on both (run record *Release 1.3 sign-off from a clean checkout*). ``make handoff`` from a second clean checkout of e7d59e4 wrote every view from the ECO's database and read it back, and its LEF abstract equals the base's. The tagged commit differs from e7d59e4 in documents, run records, pictures, the make target that draws them and a by-hand slack script only.

What changed, and why:

- The block now carries spare cells, so that a small change after tape-out can go into the metal layers alone (*Cooma-EEPP design review*, case 32). The base holds 40 clusters of 26 cells: AND2, OR2, inverters, NAND2, NOR2, XOR2, XNOR2, AOI21, OAI21, AOI22, OAI22, a BUFx4, two scan flops and a tie cell of each kind, 1,040 cells and 119.0 um2 in all. They are spread by the placed logic, with one more cluster at the centre of the flip output's registers, placed for release 1.3's own change (below). Every register of the units that may change has each spare type within 35.6 um, the reach that a spare gate and its two wires can take in 15% of the cycle at SS (*Cooma-EEPP specification*, Spare cells).
- A best-effort list whose no-gain flag is 1 is now sent as its header alone, with flip count 0 and ``dec_out_last`` on the header, because the decoder's retry policy discards its flips (*Cooma-EEPP specification*, Flip list). The change is an ECO that rewires 16 spare gates and 4 tie nets in the metal layers of the base's routed database. No cell is added, removed, moved or resized, fill and taps stay, and 38 nets were rerouted against a goal of 130 (*Cooma-EEPP ECO of release 1.3*, run record *Metal-only ECO*).
- Release 1.2's ECO is folded into the RTL, model, bench and cases, because the base was laid out again in all layers. The base's netlist still sends the data beats of a no-gain list, and the patches in ``eco/`` hold release 1.3's change alone.
- The crossbar's band of the lane strip above the candidate banks is held to 70% density during global placement, and M5 to M7 are derated by 15% in place of 25%. The global-route overflow fell from 10 tracks to 2 on the same netlist and ends at 3 on the base (run record *Global-route overflow in the lane strip and the spine*).
- ``rst_n`` takes seven delay buffers in front of its synchronizer in place of two, because its first stage sits on a late leaf in the new placement and the removal check in ``scan_shift`` missed by 30.9 ps with two.
- The ECO's goals were committed before its first run, and the ECO's make target fails if its extracted timing misses.
- Release 1.2 is still built from its own commit (see Releases and their commits). ``make handoff`` there rebuilds its layouts and views, and its LEF abstract equals release 1.3's byte for byte.

The ECO's result rests on a spare cluster that was placed with this change in view. The cluster at the centre of the flip output's registers went into the base after ECO attempts of this same change had missed setup. It was added in flow run 60 after a miss of 19.5 ps, and moved in flow run 63 after misses of 11.2 and 3.5 ps (run records *Spare cells in the base layout* and *Metal-only ECO*). It was placed for this change, not for the flip output's lower slack alone. So the ECO shows what spares placed with the change in view can do, not what the spare rule gives a change that was not foreseen (*Cooma-EEPP design review*, case 33). Release 1.4 places its spares by the rule alone.

=====================================  ===================  ===========================================
Target                                 Limit                Release 1.3 (run 65, commit e7d59e4)
=====================================  ===================  ===========================================
Outline                                96,000 um2, ratio    393.12 x 244.08 um, 95,953 um2, ratio 1.61
                                       about 1.6
Setup at SS, ``func``                  709 ps               +19.3 ps base, +18.8 ps ECO
Hold at FF, both modes                 0 ps                 +6.8 ps base, +6.9 ps ECO; removal +4.9 ps
Five-cycle read, worst stage at SS     5 stages             5 on all 32 pairs, +240.6 ps
Flip list latency                      11,000 cycles        10,256 cycles
SLVT share                             25%                  20.33%
Static IR drop, block                  2.0% (2.5% with      1.51% VDD, 1.64% VSS
                                       the level above)
Clock-pin slew at TT                   60 ps                28.6 ps
Router violations                      none                 0
Spare cells                            about 1%             1,040 cells (1.04%), farthest register
                                                            26.4 um from a type, reach 35.6 um
ECO size                               0 cells changed,     0 added, removed, moved or resized,
                                       130 nets rerouted    38 nets rerouted
Coverage, lines and branches           90%                  99.4%, 99.1%
Mutants, all and control               26 of 30, 14 of 20   27 of 30, 20 of 20
Power at the workload                                       269.1 mW (estimate)
=====================================  ===================  ===========================================

Open items of release 1.3:

- Global routing of the base ends with 3 tracks over the adjusted capacity, each with free tracks left. Detailed routing ends with no violation.
- Mutant 7 (a job-kind bit read only by triple jobs) changes no port, pin or clock gate and survives. Mutants 18 and 22 are caught by the watch bench, which sign-off does not count at a release.
- 393 of 55,074 compare points of the RTL check on the base rest on random cycles. The project's equivalence checker proves the whole layout equal to the RTL, and the ECO's layout equal to the patched RTL.
- The spares' reach is set for paths with 106 ps of setup slack. Registers with less, as in the flip output, may need spares from more than one cluster or a cluster of their own.
- Sign-off's DRC samples 200 of the die's 1,000 windows.
- ``dec_in_valid`` and ``dec_out_ready`` reach logic behind their registers within their input budget, and a level-above tool sees the notch only if its technology LEF defines an ``OVERLAP`` layer.

Release 1.2
-----------

Release 1.2 of ``cooma_eepp`` is tagged ``v1.2``. ``make signoff`` from one clean checkout of commit c0b9e36 with the release bars rebuilt release 1.1's routed layout, ran the ECO on it, and gave SIGNOFF PASS on both levels: the ECO's layout under its own configuration, ``[frozen]`` and its goals included, with 30 checks passed, and release 1.1's layout with 29 passed, none failed on either. Every project check passed on both (run record *Release 1.2 sign-off from a clean checkout*). ``make handoff`` from a second clean checkout of c0b9e36 wrote every view from the ECO's database and read it back. The tagged commit differs from c0b9e36 in documents, run records and the layout picture only.

What changed, and why:

- The header beat of each flip list now carries the kind of the combination returned in bits 27:26 and a no-gain flag in bit 28, which the decoder's retry policy needs (*Cooma-EEPP specification*, Flip list). Release 1.1's netlist gives zero there.
- The change was asked for as an ECO on the signed-off layout, so it stands in ``eco/`` as patches to the model, the RTL and the bench, and reaches the layout through a scripted ECO stage on release 1.1's routed database (*Cooma-EEPP ECO of release 1.2*). The stage added 108 cells, removed 3 gates, moved no start cell and rerouted 184 nets. Ports, pins, pin order, outline, clock tree and start placement are unchanged, and the LEF abstract equals release 1.1's byte for byte. The worst slacks, IR drop, five-cycle read and power are those of release 1.1 (run record *ECO of the header fields*).
- The hand-off views come from the ECO's database. The ``scan_shift`` files now hold only ``scan_mode`` and time ``scan_en`` as an input on ``clk`` at its budget, so they name no instance pin and fit any netlist of the block. Their paths from ``scan_en`` to ``ring_clk`` registers are cut, with the reason in *Cooma-EEPP integration notes*. Those of release 1.1 named 577 pins of one netlist and do not fit the ECO's.
- The power grid script finds the upper arm's edge strap pair from the shift table and syndrome map column and the arm's core edge, in place of a typed offset. ``make final`` from the tag ``v1.1`` (commit b479b4e) and from c0b9e36 gives the same final DEF byte for byte.
- Release 1.1's RTL, scripts and constraints are unchanged: ``make final`` and ``make signoff-checks`` still build and sign off release 1.1, and ``make eco`` and ``make eco-signoff-checks`` do the same for the ECO.

=====================================  ===================  ===========================================
Target                                 Limit                Release 1.2 (run 47, commit c0b9e36)
=====================================  ===================  ===========================================
Outline                                96,000 um2, ratio    393.12 x 244.08 um, 95,953 um2, ratio 1.61
                                       about 1.6
Setup at SS, ``func``                  709 ps               +21.0 ps
Hold at FF, both modes                 0 ps                 +8.3 ps; removal +5.6 ps
Five-cycle read, worst stage at SS     5 stages             5 on all 32 pairs, +273.5 ps
Flip list latency                      11,000 cycles        10,256 cycles
SLVT share                             25%                  21.3%
Static IR drop, block                  2.0% (2.5% with      1.43% VDD, 1.60% VSS
                                       the level above)
Clock-pin slew at TT                   60 ps                25.2 ps
Router violations                      none                 0
ECO size                               120 added, 6         108 added, 3 removed, 0 moved,
                                       removed, 0 moved,    184 nets rerouted
                                       328 nets rerouted
Coverage, lines and branches           90%                  99.4%, 99.1%
Mutants, all and control               26 of 30, 14 of 20   27 of 30, 20 of 20
Power at the workload                                       269.2 mW (estimate)
=====================================  ===================  ===========================================

Open items of release 1.2:

- Global routing ends with 24 tracks over the adjusted capacity, each with free tracks left; the ECO added none. Detailed routing ends with no violation.
- Mutant 7 (a job-kind bit read only by triple jobs) changes no port, pin or clock gate and survives. Mutants 18 and 22 are caught by the watch bench, which sign-off does not count at a release.
- 396 of 54,994 compare points of the RTL check on the ECO's layout rest on random cycles. The project's equivalence checker proves the whole ECO layout equal to the patched RTL.
- The ECO configuration's ``files.synth`` is release 1.1's netlist with the ECO's edits, which simulates equal to the patched RTL's own synthesis; with that netlist itself, 31 correlator registers were left undecided.
- The ECO's goals were written after its first trial runs.
- Sign-off's DRC samples 200 of the die's 1,000 windows.
- ``dec_in_valid`` and ``dec_out_ready`` reach logic behind their registers within their input budget, and a level-above tool sees the notch only if its technology LEF defines an ``OVERLAP`` layer.

Release 1.1
-----------

Release 1.1 of ``cooma_eepp`` is tagged ``v1.1``. It was signed off by ``make signoff`` from a clean checkout of commit 3967f8a with the release bars, which gave SIGNOFF PASS with 29 checks passed, none failed, and every project check passed (run record *Release 1.1 sign-off from a clean checkout*). ``make handoff`` from a clean checkout of the same commit wrote and read back every view, and a second ``make signoff`` from a clean checkout of commit 06b8d2b gave the same verdict and figures. The tagged commit differs from 3967f8a in documents and the layout picture only.

Release 1.1 fixes what the review of release 1.0 found (*Cooma-EEPP design review*, cases 26 to 29). It changes the power grid, the hand-off constraints and one elaboration check, not the architecture, and the synthesized netlist is that of release 1.0.

- The block's static IR drop fell from 2.36% on VDD and 2.20% on VSS to 1.43% and 1.60%, within its share of 2.0%. The flow's tap step had cut rows 2 um beside macros, so the corner gap's lowest rail ended short of an M5 strap and carried the clock buffers' current along thin rails. Rows now keep the plan's 1 um halo beside macros. The shift table and syndrome map drew the supply of their right halves along 12 um of M6, so one more M7 and M9 pair now stands at the upper arm's right edge, and each rail has 25 M9 straps in place of 24.
- The stand-alone ``scan_shift`` constraints now time every register. Those of release 1.0 held ``scan_en`` at 1 on its port, the kit's clock gate then passed only the falling clock edge, and 14,003 registers and 8 SRAMs were left untimed. Do not use the 1.0 ``scan_shift`` files. The hand-off read-back now counts the clocked registers of each clock and fails if any lacks a rising arrival.
- Elaboration stops for a ``LANES`` value outside 4 to 8, the range that the specification supports.
- The layout moved with the wider rows. Setup at SS is +21.0 ps (+20.4 ps in 1.0), hold at FF +8.3 ps (+8.1 ps), the five-cycle read's worst stage +273.5 ps (+238.7 ps) and the SLVT share 21.3% (18.1%). Global routing ends with 24 tracks over the adjusted capacity (18), and detailed routing with no violation.

=====================================  ===================  ===========================================
Target                                 Limit                Release 1.1 (run 43, commit 3967f8a)
=====================================  ===================  ===========================================
Outline                                96,000 um2, ratio    393.12 x 244.08 um, 95,953 um2, ratio 1.61
                                       about 1.6
Utilization at the floorplan           62%                  65.8%
Setup at SS, ``func``                  709 ps               +21.0 ps
Hold at FF, both modes                 0 ps                 +8.3 ps; removal +5.6 ps
Five-cycle read, worst stage at SS     5 stages             5 on all 32 pairs, +273.5 ps
Flip list latency                      11,000 cycles        10,256 cycles
SLVT share                             25%                  21.3%
Static IR drop, block                  2.0% (2.5% with      1.43% VDD, 1.60% VSS
                                       the level above)
Clock-pin slew at TT                   60 ps                25.2 ps
Router violations                      none                 0
Coverage, lines and branches           90%                  99.4%, 99.1%
Mutants, all and control               26 of 30, 14 of 20   27 of 30, 20 of 20
Power at the workload                                       269.2 mW (estimate)
=====================================  ===================  ===========================================

Open items of release 1.1:

- Global routing ends with 24 tracks over the adjusted capacity, each with free tracks left. Detailed routing ends with no violation.
- Mutant 7 (a job-kind bit read only by triple jobs) changes no port, pin or clock gate and survives. Mutants 18 and 22 are caught by the watch bench, which sign-off does not count at a release.
- 390 of 54,988 compare points of the RTL check rest on random cycles. The equivalence checker proves the whole netlists equal to the RTL.
- The ``scan_shift`` files hold ``scan_en`` on named pins of its buffer tree and fit only the netlist they were written with.
- ``dec_in_valid`` and ``dec_out_ready`` reach logic behind their registers within their input budget.
- A level-above tool sees the notch only if its technology LEF defines an ``OVERLAP`` layer.

Release 1.0
-----------

Release 1.0 of ``cooma_eepp`` is tagged ``v1.0``. It is the block of commit 28f7bbf laid out on the outline fixed at RTL freeze, 393.12 by 244.08 um, and signed off by ``make signoff`` from a clean checkout with the release bars (``SIGNOFF_FLAGS=--release``). The tagged commit differs from that commit in the hand-off scripts and documents only, so ``make signoff`` and ``make handoff`` from a clean checkout of the tag rebuild the same layout and views.

The release contains:

- the RTL, the reference model, the testbench and its cases;
- the constraints of ``func`` and ``scan_shift``, and the synthesis, floorplan, scan, power grid, placement, clock tree and routing scripts;
- the sign-off configuration and the locked limits;
- the specification, interface, integration notes, notch pin table and design review;
- the run records;
- ``make handoff``, which builds the GDS, the LEF abstract, Liberty models at the slow and fast corners, the netlist with its scan chains, the SPEF and stand-alone constraints of both modes at both corners.

No view is committed. You build them from the release's commit (see Releases and their commits).

Release 1.0 sign-off figures
----------------------------

The release run was ``make signoff`` from a clean checkout of commit 28f7bbf with ``SIGNOFF_FLAGS=--release``. It gave SIGNOFF PASS with 29 checks passed, none failed, and every project check passed (run record *Release sign-off from a clean checkout*). ``make signoff`` and ``make handoff`` from clean checkouts of commit c36d9ea, which differs from the tag in documents only, gave the same verdict and views.

=====================================  ===================  ===========================================
Target                                 Limit                Release 1.0
=====================================  ===================  ===========================================
Outline                                96,000 um2, ratio    393.12 x 244.08 um, 95,953 um2, ratio 1.61
                                       about 1.6
Utilization at the floorplan           62%                  65.8%
Setup at SS, ``func``                  709 ps               +20.4 ps
Hold at FF, both modes                 0 ps                 +8.1 ps; removal +5.0 ps
Five-cycle read, worst stage at SS     5 stages             5 on all 32 pairs, +238.7 ps
Flip list latency                      11,000 cycles        10,256 cycles
SLVT share                             25%                  18.1%
Static IR drop, block                  2.5% with the level  2.36% VDD, 2.20% VSS
                                       above
Clock-pin slew at TT                   60 ps                32.5 ps
Router violations                      none                 0
Coverage, lines and branches           90%                  99.4%, 99.1%
Mutants, all and control               26 of 30, 14 of 20   27 of 30, 20 of 20
Power at the workload                                       268.7 mW (estimate)
=====================================  ===================  ===========================================

Release 1.0 open items
----------------------

- The block's IR drop leaves the level above 0.14% on VDD and 0.30% on VSS, less than the 0.5% that the specification plans for it. The drop is at most 1.37% outside two spots, the corner gap's lowest rows and the shift table and syndrome map column.
- Global routing ends with 18 tracks over the adjusted capacity, each with free tracks left. Detailed routing ends with no violation.
- Mutant 7 (a job-kind bit read only by triple jobs) changes no port, pin or clock gate and survives. Mutants 18 and 22 are caught by the watch bench, which sign-off does not count at a release.
- 391 of 54,988 compare points of the RTL check rest on random cycles. The equivalence checker proves the whole netlists equal to the RTL.
- ``LANES`` above 8 is not stopped at elaboration.
- ``dec_in_valid`` and ``dec_out_ready`` reach logic behind their registers within their input budget.
- A level-above tool sees the notch only if its technology LEF defines an ``OVERLAP`` layer.
