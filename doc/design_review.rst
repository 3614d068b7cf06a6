Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. A second review of the plan added four cases. Every finding that held is listed below with its fix and the test or run that covers it. The last column names bench runs (``+test=NAME``), RTL assertions and flow checks. 

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Every unit was gated off between failures, so a sector arriving between failures was never stored, the next header was never taken, and a configuration copy never happened.
     - serious
     - Only the correlator, ranking, record builder, crossbar, lanes, scheduler and flip output are gated. Ingest, decoder input and the configuration crossing are never gated.
     - ``workload`` (idle gaps between failures, a configuration change between failures that takes effect on the next report)
   * - 2
     - The ingest rewrote a slot before the correlator read it, and the list went out with status corrected from the next sector's samples.
     - serious
     - The ingest never waits. Overtaking the correlator aborts the report, which is answered expired.
     - ``expired`` (a late report overtaken by a full-rate burst, and one that stays ahead)
   * - 3
     - A ``clk`` reset alone lost the stream framing, and the first cycle of a reset could accept a transfer.
     - serious
     - Sector number on ``det_sector``, first-beat markers on both input streams, wrong-length transfers malformed, handshake outputs gated by the asynchronously asserted reset.
     - ``reset_clk`` (mid-sector and mid-report, with an access in the first cycle after the reset), ``malformed``
   * - 4
     - The configuration crossing was not qualified, so a copy could take registers that the ring was writing, and a ring reset could start a copy of reset values.
     - serious
     - Four-phase request and acknowledge with held shadow registers, copy on a rising request into staging, applied when idle, and a reload request after a ``clk`` reset.
     - ``reset_ring``, ``ring_config``; sign-off crossings check
   * - 5
     - The outline counted pin channels and gaps under 14 um as placeable, which left 85,000 cells at about 92% density.
     - serious
     - Halos include pin channels and such gaps. The outline is computed from the measured cell area at 62%.
     - Region area table in the specification's Floorplan section; the floorplan check's utilization figure (45.6% at the floorplan, 53.3% in the final layout of flow run 19, short of 62% because the macros and the aspect ratio set the outline)
   * - 6
     - R90 sample banks turned their M4 supply stripes parallel to the M5 straps, so most macros had no grid connection.
     - serious
     - Every macro is R0 or MY, in column pairs with shared vertical pin channels.
     - Floorplan check (every macro R0 or MY); sign-off ``grid`` and ``ir`` in every whole run (1.91% drop on flow run 18)
   * - 7
     - A second report's syndrome writes fell inside the first report's record-builder reads of the single-port syndrome map.
     - minor
     - The next header is taken only after the previous record builder has finished.
     - ``back_to_back``
   * - 8
     - Record writes of the next report took bank slots during a search, so combinations were lost.
     - minor
     - The window counts combinations in whole jobs, and a lane that loses its bank reads the record on its next visit.
     - ``back_to_back`` (both lists against the model, ``LAST_TESTED`` read over the ring)
   * - 9
     - The record held no address, so a record from the wrong row passed the five-cycle read assertion.
     - minor
     - Each record carries its index and context, compared in every lane five cycles after the request.
     - Lane assertion in every run; mutants

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - After a ``clk`` reset at power-up, dropping decoder beats up to the next ``dec_in_last`` dropped the whole first report, which was never answered. The detector rule likewise lost the first complete sector.
     - serious
     - Both input streams carry a first-beat marker (``det_first``, ``dec_in_first``). After a reset, beats are dropped only until a marked first beat, which is taken normally.
     - ``reset_clk`` (a header offered in the first cycle after the reset is answered)
   * - 11
     - With records numbered by sub-block and 1,024 records streamed per prefix, the window covered about 35 prefixes, so pairs of the best events of most sub-blocks were never tested.
     - serious
     - Records are numbered by rank first (``i = 64 r + b``), and pairs and triples are limited to the programmable pools ``PAIR_POOL`` (256 gives all 32,640 pairs of the best four ranks) and ``TRIPLE_POOL``.
     - ``zero_stop``, ``triples``, ``best_effort`` (errors in late sub-blocks found)
   * - 12
     - A configuration request that was high across a ``clk`` reset was never acknowledged, because the ``clk`` side acted only on a rising request, so ``dec_in_ready`` stayed low.
     - serious
     - The ``clk`` side's synchronizer reads 0 after its reset, so a request that is still high is seen as rising and completes. The same holds for the table and status handshakes.
     - ``reset_ring`` (a ``clk`` reset while a request is pending, then a report)
   * - 13
     - The ingest and the correlator could need one single-port sample bank in the same cycle while a late report's slot was refilled.
     - serious
     - The ingest write goes first, and the correlator repeats its read in the next cycle, holding its decision input.
     - ``expired`` (a late report that stays ahead of the refill and is answered normally)

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Case
     - Severity
     - Decision
     - Covered by
   * - 14
     - With more than eight lanes, lane ``l`` is given the same bank as lane ``l - 8`` in every cycle. The crossbar gives the bank to the higher lane and returns its record to both.
     - minor
     - ``LANES`` is supported from 4 to 8, because eight single-port banks serve at most eight reads a cycle. The value is set from the trial synthesis cell count. Since release 1.1 elaboration stops for a value outside that range (case 28).
     - Cell count per lane count in the run records; a probe of the crossbar at nine lanes, in which lane 0 received lane 8's record; the lane range check in CI
   * - 15
     - If a window holds several zero-weight combinations, the one found first depends on lane timing.
     - minor
     - The returned zero-weight combination is then free among them. The bench accepts any zero-weight list for such reports.
     - ``zero_stop``
   * - 16
     - With short triple jobs, each job's prefix loads and partial rows cost a lane 8 to 14 cycles beyond its combinations, so a window counted in combinations alone ran the search to about 6,600 cycles and the latency to 11,569 cycles in the workload run.
     - serious
     - Pair and triple jobs are charged 12 cycles beyond their combinations in the window, which bounds the search time and keeps the tested set independent of timing below the search time limit. Since release 1.6 a stream longer than 256 combinations is cut into jobs of 256, so that no job runs far past the window on one lane. Record writes still lengthen a search (case 22).
     - ``workload``, ``triples``, ``back_to_back`` and ``long_jobs_8`` (latency at most 11,000); ``make latency-scan``
   * - 17
     - A table load of one ``SHIFT_WRITE`` frame and three data frames for each column, with a status poll, took about 1,000 ring frames.
     - minor
     - A write to ``SHIFT_DATA_HI`` stores the word and advances ``SHIFT_ADDR``, so a load takes 512 frames without polls.
     - ``ring_config`` and every run that loads the table

Review of the floorplan for the fixed outline
---------------------------------------------

The macro plan was redrawn for the outline fixed at RTL freeze (at most 96,000 um2 at an aspect ratio of 1.6). The new floorplan section, with the candidate read stages and the clock and power plan, was reviewed against the requirements alone while the first probes of the plan ran through global routing, and before the layout that was signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Case
     - Severity
     - Decision
     - Covered by
   * - 19
     - The plan gave no strap widths or vias, only the first grid's 46% drop, so a drop of 2.5% could not be checked from it. The macros alone draw 99.2 mW, or 157 mA on each rail.
     - serious
     - The specification now gives every strap's layer, width and pitch and the via arrays, and the drop measured on the outline before this one (1.91%).
     - Sign-off ``ir`` on the final layout
   * - 20
     - The IR-drop limit covers the block and the level above together, and the plan gave the block no share of it.
     - major
     - The block takes at most 2.0% on each rail, fed at its M9 straps, and leaves 0.5% to the level above. The integration notes give the same split. Flow run 34 misses the block's share (2.36% on VDD, 2.20% on VSS), which stays open.
     - Sign-off ``ir`` (block's drop, fed at the M9 straps)
   * - 21
     - The rows counted for utilization leave out pin channels and runs under 14 um, which the requirements do not name, and the plan's area for macros and halos (49,000 um2) differed from its own sum (49,720 um2).
     - major
     - Pin channels and runs under 14 um count as halos, because no tap cell and so no logic can stand there. The specification states the definition and the sum, and holds 62% as a lower bound, since the outline may not grow.
     - ``make plan`` (fails under 62% or over 96,000 um2); ``scripts/check_floorplan.py``
   * - 22
     - With four lanes and records written to consecutive banks in consecutive cycles, every write takes the slot of the same lane, which loses up to 1,024 read cycles.
     - minor
     - The lane is told of the write a cycle ahead (``wr_pre_valid``, ``wr_pre_bank``) and issues no request in that slot, so no record reaches it at edge ``t + 5``. Each lost slot delays its lane by 1 to 8 cycles, and at eight lanes two such searches back to back took a report 11,023 cycles. Since release 1.7 a search stops 5,440 cycles after its start, which holds every latency to 10,915 cycles.
     - ``workload``, ``back_to_back``, ``triples`` and ``back_to_back_8`` (latency at most 11,000); ``make latency-scan``; the lane assertion in every run
   * - 23
     - A candidate channel was said to take the pins of four macros. A candidate column holds one 84 um macro, so its channel takes two (534 pins).
     - minor
     - Corrected.
     - Specification, floorplan section
   * - 24
     - The area table's halo row included the 1.08 um core margin, and the shift table's place in its column was not given.
     - minor
     - The margin (1,372 um2) has its own row, and the column's placement is stated.
     - ``make plan`` area report
   * - 25
     - The clock root was given only as the spine's centre, which could be read as the middle of the left arm, 200 um from the clock pin.
     - minor
     - The root's coordinates are given: 4 um inside the inner corner, 118 um above the clock pin, with the farthest registers about 320 um away.
     - Sign-off ``clocks`` (skew and slew) on the final layout

Review of release 1.0
---------------------

Release 1.0 was run again from a clean checkout as a new user would run it, and the hand-off views were timed as an integrator would time them. The findings below were fixed in release 1.1. They change the power grid, the hand-off constraints and one elaboration check, not the architecture.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Case
     - Severity
     - Decision
     - Covered by
   * - 26
     - The block dropped 2.36% on VDD and 2.20% on VSS, over its share of 2.0%, and left the level above 0.14% on VDD. The worst spots were the SRAM clock buffers at the end of the corner gap's lowest row and the syndrome map.
     - serious
     - The flow's tap step had cut rows 2 um beside macros, so the corner gap's rows ended 0.3 um short of an M5 strap, and the shift table and syndrome map drew their right halves' supply along 12 um of M6. Rows now keep the plan's 1 um halo beside macros, and one more M7 and M9 pair stands at the upper arm's right edge. Flow run 40 drops 1.43% on VDD and 1.60% on VSS.
     - Sign-off ``ir``; ``make ir-probe`` for each variant (run record *Grid at the corner gap and the macro column*)
   * - 27
     - With the kit's Liberty, the stand-alone ``scan_shift`` constraints held the clock gates' test enables at 1, so the gates passed only the falling edge of ``clk`` and 14,003 registers and 8 SRAMs behind them were not timed by an integrator. Sign-off's own timing reached them.
     - serious
     - The hand-off writer holds ``scan_en`` on its buffer tree short of the seven gates' test enables and takes the clock arrivals over every port register. The read-back counts the registers of each clock with a rising arrival and fails if any has none. It failed on the 1.0 files.
     - ``make handoff`` read-back (``clocked_*.txt``)
   * - 28
     - A ``LANES`` value above 8 elaborated without an error and broke the five-cycle read (case 14).
     - minor
     - The top stops elaboration for a value outside 4 to 8, and the crossbar for one above its eight banks. At ``LANES`` = 4 synthesis gives the same netlist byte for byte. The bench runner treats the stop as an error.
     - Lane range check in CI (3, 4, 8 and 9 lanes), seen to fail on the RTL before the change
   * - 29
     - In the run record of the release sign-off, section "Not run", a table row was pasted into a sentence.
     - minor
     - Corrected.
     - Run record *Release sign-off from a clean checkout*

Review of release 1.1
---------------------

The review of release 1.1 read its documents, the changed scripts and RTL and the layout picture, and ran no flow. Its two findings were fixed in release 1.2, beside the ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Case
     - Severity
     - Decision
     - Covered by
   * - 30
     - The hand-off ``scan_shift`` files held ``scan_en`` on 577 named pins of its buffer tree. An ECO changes that netlist, so the files would no longer fit the netlist they ship with.
     - serious
     - The files hold only ``scan_mode`` and time ``scan_en`` as a ``clk`` input at its budget of 4.5 ns, with its paths to ``ring_clk`` cut for a written reason. Every register is still clocked with the kit's Liberty. The read-back fails on a file that names an instance, pin or net.
     - ``make handoff`` read-back on the ECO's netlist (``clocked_*.txt``); it failed on the 1.0 and 1.1 files
   * - 31
     - The power grid placed the upper arm's edge pair of M7 and M9 straps at a typed offset of 190.4 um, which would not follow a change of the floorplan.
     - minor
     - The offset is found from the right edge of the shift table and syndrome map column and the arm's core edge. It gives 190.4 um on this floorplan, and the rebuilt final DEF of release 1.1 is the same byte for byte.
     - Flow run rebuilt from the floorplan; the query stops when it finds other than two macros

Review of release 1.2
---------------------

The review of release 1.2 read its documents, the ECO stage, the RTL patch, the ECO's sign-off configuration and the layout picture, and ran no flow. Its finding was taken up in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Case
     - Severity
     - Decision
     - Covered by
   * - 32
     - The block had no spare cells. Release 1.2's change needed 108 new cells and took out 1,575 fill cells around them, so it changed the base layers, and after tape-out it would have needed a new base-layer spin.
     - serious
     - The base of release 1.3 holds 40 clusters of spare gates, scan flops and tie cells (*Cooma-EEPP specification*, Spare cells). Release 1.3's change rewires 16 of them in the metal layers alone.
     - ``scripts/spare_reach.py`` in ``make signoff-checks``; the ECO's sign-off with ``[frozen]`` ``base_layers`` and zero-cell goals (run record *Metal-only ECO*)

Review of release 1.3
---------------------

The review of release 1.3 read its documents, run records and spare placement, and cloned the repository as a new user would. Its two findings are taken up in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Case
     - Severity
     - Decision
     - Covered by
   * - 33
     - The spare plan was fitted to the one change that it then served. The cluster at the centre of the flip output's registers went into the base after ECO attempts of this same change had missed setup. It was added in flow run 60 after a miss of 19.5 ps, and moved in flow run 63 after misses of 11.2 and 3.5 ps. The README gave the flip output's lower slack as the cluster's only reason. The ECO of release 1.3 therefore shows what spares placed with the change in view can do, not what the spare rule gives a change that was not foreseen.
     - serious
     - The README's open items and the release notes of 1.3 say so. The base of release 1.4 places its spares by the rule alone, fixed before any change is known: 1% of the cells, then more clusters until every register of the named units is within reach, and no cluster for a particular change or unit. The reach is 32.6 um, the wire that a spare gate and its two wires may take in 15% of the 666 ps cycle at SS (*Cooma-EEPP specification*, Spare cells).
     - Release 1.4 flow runs 68 to 72 (run record *Closing the 1.5 GHz grade*), the base placed by the rule alone; ``scripts/spare_reach.py``, which derives the reach from the slow corner's Liberty
   * - 34
     - Release tags do not travel with the repository. The README told you to run ``git checkout v1.2``, but a clone of main holds no tags, so the command fails.
     - major
     - The README and the release notes name, for each release, the commit that its tag stands on and the commit that its release run checked out, and give the rebuild commands by commit. Where a record does not name the tag's commit, the notes say how it was found.
     - The README's release table; the release notes, Releases and their commits

Review of release 1.4
---------------------

The review of release 1.4 read its documents, run records, sign-off configurations, flow hooks, the sample banks, the candidate banks and the kit's SRAM Liberty. Its three findings are taken up in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Case
     - Severity
     - Decision
     - Covered by
   * - 35
     - Hold at the SRAM inputs had lost the flow's margin. The flow kept 10 ps of hold, yet release 1.4's layout ended with +3.2 ps in the flow's final timing and +0.9 ps at sign-off, at candidate bank 6's address, whose clock arrived 28 ps after that of its address registers.
     - serious
     - The margin went between the repair after global routing, which meets it by an estimate of the wires, and the extracted layout. The flow now repairs hold again on the extracted routed layout, placing only the new buffers and rerouting only their nets. Each SRAM clock has a cell of its own at the macro's clock pin, driven from the leaf net of the nearest launching register within 20 um, else from the tree itself, so that no macro is clocked from a leaf far from its pin.
     - ``flow/route_hold.tcl`` in every flow run; flow runs 79 to 83 (run record *Power recovery*); ``make sram-hold`` in ``make signoff-checks``, which reports sign-off's least hold into each macro apart from the flops and each macro's clock skew to its launching registers
   * - 36
     - The integration notes said that flat timing at the level above had been 4 to 6 ps worse on hold inside a block than the block alone. No run of the project measured that.
     - major
     - The sentence is removed. The notes give the block's own least hold inside and at the SRAM inputs from the release run, and ask for flat timing at the level above without a figure for it.
     - *Cooma-EEPP integration notes*, Timing models
   * - 37
     - Release 1.4's ``record`` check compared with figures recorded on flow run 71, while the released layout was flow run 72.
     - minor
     - ``runs/signoff.csv`` is recorded on the layout that is released, rebuilt from a clean checkout of the commit that the release run checks out.
     - Record run 86 on flow run 85 (run record *Power recovery*); release run 87 passed ``record`` against it (run record *Release 1.5 sign-off from a clean checkout*)
