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
     - With more than eight lanes, two lanes meet on one bank in a cycle, and the plan needs them to read the same row, which the job order cannot promise.
     - minor
     - ``LANES`` is supported from 4 to 8. The value is set from the trial synthesis cell count.
     - Cell count per lane count in the run records
   * - 15
     - If a window holds several zero-weight combinations, the one found first depends on lane timing.
     - minor
     - The returned zero-weight combination is then free among them. The bench accepts any zero-weight list for such reports.
     - ``zero_stop``
   * - 16
     - With short triple jobs, each job's prefix loads and partial rows cost a lane 8 to 14 cycles beyond its combinations, so a window counted in combinations alone ran the search to about 6,600 cycles and the latency to 11,569 cycles in the workload run.
     - serious
     - Pair and triple jobs are charged 12 cycles beyond their combinations in the window, which bounds the search time and keeps the tested set independent of timing.
     - ``workload``, ``triples``, ``back_to_back`` (latency at most 11,000)
   * - 17
     - A table load of one ``SHIFT_WRITE`` frame and three data frames for each column, with a status poll, took about 1,000 ring frames.
     - minor
     - A write to ``SHIFT_DATA_HI`` stores the word and advances ``SHIFT_ADDR``, so a load takes 512 frames without polls.
     - ``ring_config`` and every run that loads the table
