Cooma-EEPP interface
====================

This document describes what you see at the ports and the ring registers of ``cooma_eepp``. The field layouts, formulas and register map are in the Cooma-EEPP specification. Here you find the cycle behaviour of each interface and the outcome wherever two requests can meet on one address or resource.

Streams
-------

All three streams on ``clk`` use valid and ready. A beat is transferred in a cycle in which both are high at the rising edge. The block never lowers an output ``valid`` or changes its data before the beat is taken, and it takes no beat while ``rst_n`` is low or in the first cycle of a reset.

======================  =========================================================================
Stream                  Behaviour
======================  =========================================================================
Detector                ``det_ready`` is high whenever the ``clk`` domain is out of reset. The
                        ingest takes one word a cycle and never stalls. The line rate is one
                        word every 2.82 cycles, and bursts of one word a cycle are taken.
Decoder input           ``dec_in_ready`` is low on a header until the block has its
                        configuration, the previous report's record builder has finished and a
                        report context is free. A header that cuts a report is taken, and its
                        first syndrome beat then waits with ``dec_in_ready`` low until the cut
                        report has ended and a context is free. Syndrome beats are taken one a
                        cycle. Decision beats are taken at most every second cycle, and pause
                        while the correlator repeats a sample read or the record builder falls
                        behind.
                        Beats of an expired, aborted or malformed report are taken one a cycle.
Decoder flips           One flip list for every report taken, in the order taken. The block
                        holds a beat while ``dec_out_ready`` is low. A list held at the port
                        holds the next report's list and, once both contexts wait, the next
                        header. A list that is the header alone carries ``dec_out_last`` on
                        the header, and the next list's header can follow in a later cycle.
======================  =========================================================================

Report outcomes
---------------

==========================================================  ====================================================
Situation                                                    Answer
==========================================================  ====================================================
A zero-weight combination is tested                          status 0 (corrected), weight 0, its flips, its kind,
                                                             no gain 0
No zero-weight result, and the best one lowers the weight    status 1 (best effort), its weight, flips and kind,
                                                             no gain 0
No zero-weight result, and the best one gives no gain        status 1 (best effort), its weight and kind, no gain 1,
                                                             the header alone with 0 flips and ``dec_out_last``
No valid combination tested                                  status 1 (best effort), weight ``W``, kind 0, no gain 1,
                                                             the header alone
No slot holds the sector, whatever ``W``                     status 2 (expired), no flips, kind 0, no gain 0,
                                                             after the last beat
The ingest overtakes the correlator on the report's slot     status 2 (expired), no flips, kind 0, no gain 0,
                                                             after the last beat
``dec_in_last`` early or late, or a new ``dec_in_first``,    status 3 (malformed), no flips, kind 0, no gain 0,
whether or not a slot holds the sector                       after the last beat
Initial syndrome weight zero                                 status 0, weight 0, no flips, kind 0, no gain 0,
                                                             after the last beat
First beat without ``dec_in_first``                          no answer; beats dropped up to ``dec_in_last``
Report in flight at a ``clk`` reset                          no answer
==========================================================  ====================================================

The kind (header bits 27 to 26) counts the events of the combination returned, 0 to 3. The no-gain flag (bit 28) is set only on a best-effort list whose resulting weight ``W + dW`` is not lower than the report's initial weight ``W``. The netlist of release 1.1 gives zero in both fields, and release 1.2 adds them as an ECO. A list with no gain 1 is the header alone, because the decoder's retry policy discards its flips. The base netlist of release 1.3 still sends its data beats, with their number in the header, and release 1.3's ECO removes them.

The latency from the header beat to the last beat of the flip list is at most 11,000 cycles while ``dec_out_ready`` is held high and the report's beats are offered at full rate. For a header that cuts a report, it counts from the first syndrome beat. A second report whose header arrives while the first is searched waits at most until the first report's record builder has finished. A search is stopped 5,440 cycles after its start, and only the record writes of an overlapping report can take it that far. Its list is then the best of the combinations tested by then.

Requests that meet
------------------

==============================================  ============================================================
Meeting                                         Outcome
==============================================  ============================================================
Two lanes on one candidate bank                 Cannot happen: lane ``l`` reads only bank ``(t + l) mod 8``
                                                in cycle ``t``.
Record write and lane read on one bank          The write wins. The lane reads that record on its next visit
                                                to the bank, so no combination is lost and the result does
                                                not change, unless the lost turns take the search to its
                                                time limit.
Ingest write and correlator read on one         The write wins. The correlator repeats the read in the next
sample bank                                     cycle. Samples and results do not change.
Detector refills the slot of a report under     The report is answered expired if the refill reaches a word
correlation                                     that the correlator has not read, else answered normally.
Decoder syndrome write and record builder       Cannot happen: a header is taken only after the previous
read of the syndrome map                        record builder has finished.
Ring write of the shift table during a report   The table write waits until the record builder is idle. A
                                                search in progress is not affected, because it reads only the
                                                candidate banks. ``STATUS`` bit 1 reads 1 until the write is
                                                done.
``SHIFT_DATA_HI`` written again before the      The second is dropped, ``SHIFT_ADDR`` does not advance and
previous table write is done                    ``STATUS`` bit 2 is set.
Ring write of a configuration register while    The new value is staged and used from the next report that
a report is in the block                        starts after both the copy and the running reports have
                                                finished. A report never sees a mixed configuration.
Several ring writes in quick succession         Each complete write starts a copy once the previous one is
                                                acknowledged. The last written values always reach the
                                                ``clk`` domain.
A report header while both contexts are busy    ``dec_in_ready`` stays low on the header. A header that cuts
                                                a report is taken, and its first syndrome beat waits with
                                                ``dec_in_ready`` low until the cut report has ended and a
                                                context is free.
Ring read of ``REPORTS`` or ``LAST_TESTED``     The value is the last snapshot carried from the ``clk``
while a report finishes                         domain, which lags by at most a few ``ring_clk`` cycles.
Several zero-weight combinations in a window    One of them is returned if the search tests any. Which one
                                                is free.
==============================================  ============================================================

Ring
----

The ring node delays every byte by exactly two ``ring_clk`` cycles. A frame for this node (hop count 0) comes back on ``ring_out`` as an acknowledge or a reply in place of the request, so the controller sees the answer to every frame in order. Frames for nodes further down the chain leave with the hop count lowered by one. A write takes effect in the ring registers when its seventh byte arrives, and reaches the ``clk`` domain after the copy described in the specification's Configuration section, which takes a few ``ring_clk`` cycles.

To load the shift table, write ``SHIFT_ADDR`` with the first column, then ``SHIFT_DATA_LO`` and ``SHIFT_DATA_HI`` for each column in turn. Each ``SHIFT_DATA_HI`` write stores the word and advances ``SHIFT_ADDR``. Read ``STATUS`` at the end: bit 2 set means a word was dropped, which happens only if the table write waited for a running record builder.

Resets
------

===============================  ============================================================================
Event                            What you see
===============================  ============================================================================
``rst_n`` asserted               ``det_ready``, ``dec_in_ready`` and ``dec_out_valid`` fall at once. Lists
                                 not yet complete are lost, and the decoder must resend such reports.
``rst_n`` released               ``det_ready`` rises two ``clk`` cycles later, and the next word with
                                 ``det_first`` starts a sector. ``dec_in_ready`` rises once the
                                 configuration has been reloaded from the ring, and the next beat with
                                 ``dec_in_first`` is taken as a header.
``ring_rst_n`` asserted          ``ring_out`` is zero at once. The ``clk`` domain keeps working with its
                                 configuration.
``ring_rst_n`` released          The ring registers hold their reset values. The node takes its first byte
                                 at the third ``ring_clk`` edge after release. The next configuration write
                                 copies every register, so rewrite the whole configuration first.
===============================  ============================================================================
