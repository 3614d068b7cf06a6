Cooma-EEPP specification
========================

Cooma-EEPP is the error-event post-processor of the read channel. The SoC has one per actuator. It keeps the equalized samples of the last two sectors from the detector. When the LDPC decoder fails a sector, the decoder sends a failure report with the unsatisfied checks and its hard decisions. The block correlates the error signal with eight programmable error events, keeps the best 16 events of each of the 64 sub-blocks, builds a record with each event's check footprint, and tests singles, pairs and triples of those records against the syndrome. It returns the flip list of the first combination that reaches zero syndrome weight, or else of the best one found, and the decoder decodes again with those bits flipped.

The block is one flat level named ``cooma_eepp`` in ASAP7. The main clock ``clk`` runs at 1.41 GHz or at 1.5 GHz, the block's two speed grades on one layout, and the configuration ring runs on its own 100 MHz clock ``ring_clk``, which is asynchronous to ``clk``.

The selection of candidates by sub-block with a comparison tree, the number of flipped events chosen by syndrome weight, the early stop at zero weight and the breaking of trapping sets follow *LDPC codes: fast and low error-floor decoding algorithms* (thesis abstract), sections "parallel bit selection", "multiple-bit flipping" and "stable trapping sets".

Code and sizes
--------------

=============================  ==========================================
Quantity                       Value
=============================  ==========================================
Code length                    36,864 bits, 256 block columns of 144
Checks                         4,032, 28 block rows of 144
Column weight                  4 circulants in every block column
Sub-block                      576 bits (4 block columns), 64 per sector
Samples                        8-bit signed, 8 per 64-bit word, 4,608 words
Candidates                     16 per sub-block, 1,024 per sector
Tester lanes                   parameter ``LANES`` (4 to 8), set to 4
Search window                  4,608 x ``LANES`` combinations (18,432)
Planned size                   about 92,300 cells at ``LANES`` = 4
=============================  ==========================================

Bit ``p`` (0 to 36,863) lies in block column ``c = p / 144`` at offset ``o = p mod 144``. Entry ``e`` (0 to 3) of the shift table word of column ``c`` holds a block row ``r_e`` and a shift ``s_e``, and connects bit ``p`` to check ``144 r_e + (o + s_e) mod 144``. The four block rows of one column must differ. The block does not check this, and the result is undefined if they don't.

Normal operation
----------------

Sectors and slots
~~~~~~~~~~~~~~~~~

The detector sends each sector as 4,608 words on the 64-bit stream. Word ``w`` holds samples ``8w`` to ``8w + 7``, sample ``8w + q`` in bits ``8q + 7`` to ``8q``. The first word of a sector has ``det_first`` set and the last has ``det_last`` set, and every word carries the sector number on ``det_sector``. The ingest never deasserts ``det_ready`` outside reset.

The sample banks hold two slots. A new sector always goes to the slot that was not written last. Word ``w`` of slot ``s`` is stored in sample bank ``18 s + (w mod 18)`` at row ``w / 18``. When the first word of a sector arrives, the slot is marked empty and takes the new sector number. It is marked held when its 4,608th word arrives with ``det_last``. A sector with ``det_last`` on another word, or cut short by a new ``det_first``, leaves its slot empty. A sector cut short still counts as written, so the next sector goes to the other slot. Words outside a sector (before the first ``det_first`` after reset, or after a ``det_last``) are dropped.

Failure reports
~~~~~~~~~~~~~~~

A failure report is one transfer of 2,557 beats on the 16-bit decoder input stream.

===========  =================================================================
Beat         Contents
===========  =================================================================
0            header: sector number in bits 7 to 0, bits 15 to 8 zero; ``dec_in_first`` set
1 to 252     unsatisfied checks: beat ``1 + k`` holds checks ``16k`` to ``16k + 15``, lowest check in bit 0
253 to 2556  hard decisions: beat ``253 + m`` holds bits ``16m`` to ``16m + 15``, lowest bit in bit 0; ``dec_in_last`` on beat 2556
===========  =================================================================

A hard decision of 1 is taken as the symbol +1, and 0 as -1 (``a = 2d - 1``).

The block takes the header of a new report only when it has its configuration, the front end is free (the previous report's record builder has finished), and one of the two report contexts is free (see Overlap of reports). Until then ``dec_in_ready`` is low on the header. A header that cuts a report is taken, though. Its first syndrome beat then waits with ``dec_in_ready`` low until the cut report has ended and a context is free, and its latency counts from that beat. The syndrome beats are taken one a cycle. The decision beats are taken at most one every two cycles, since the correlator uses eight bits a cycle, and the correlator can pause them (see Ingest and correlator on one bank).

The sector number is looked up in the two slots. If no slot holds it, the report is answered expired once its last beat has arrived, and its beats are only counted. If a slot holds it, the report owns that slot until its correlation ends. If both slots hold the sector, which copy the report takes is free, so give a re-read sector a number of its own.

Correlation
~~~~~~~~~~~

The correlator reads one sample word a cycle and takes the eight matching decision bits, so it handles eight bit positions a cycle. With the five target taps ``g0`` to ``g4`` (6-bit signed) it forms the residual and the matched filter output of every position ``k``:

.. code-block:: text

   e[k] = y[k] - sum(i = 0..4) g_i * a[k - i]          terms with k - i < 0 are left out
   c[k] = sum(i = 0..4) g_i * e[k + i]                 e[k + i] = 0 for k + i >= 36,864

``e`` fits 10 bits and ``c`` fits 17 bits, both signed.

Each of the eight events ``t`` has a flip mask ``m_t`` (bit ``j`` set when bit ``p + j`` flips) and a sign pattern ``n_t`` (bit ``j`` set when flipped bit ``j`` has the sign -1). An event whose mask bit 0 is clear is disabled. Event ``t`` at position ``p`` is sign-consistent when there is one sign ``s`` for which ``a[p + j] = s * n(j)`` for every flipped ``j``, where ``n(j)`` is +1 or -1 by bit ``j`` of ``n_t``. It is valid when it is sign-consistent, enabled, and its last flipped bit is below 36,864. Its metric is

.. code-block:: text

   R = - sum(j flipped) a[p + j] * c[p + j] - E_t
   M = saturate_12(R >>> METRIC_SHIFT)                 arithmetic shift, clamped to -2048..2047

where ``E_t`` is the event's 17-bit energy register, normally the energy of the event filtered by the target. A larger metric is a likelier error.

Ranking
~~~~~~~

At each position the comparison tree keeps the valid event with the largest metric, the lowest event number on a tie. A position with no valid event drops out. Of the 576 positions of sub-block ``b`` (bits ``576 b`` to ``576 b + 575``) the 16 best are kept, ordered by larger metric first and then by lower position. The rank ``r`` (0 to 15) is the place in that order. A sub-block with fewer than 16 valid positions leaves its last ranks empty.

The ranking splits the best-16 list into eight interleaved lists, one for each position modulo 8, and merges them at the end of the sub-block. The result is the same as one list, because the order is total.

Records
~~~~~~~

Each kept event becomes a 128-bit record. Record ``i = 64 r + b`` (rank first, so that the best events of every sub-block come first) of report context ``x`` lies in candidate bank ``i mod 8`` at row ``128 x + i / 8``.

==========  =====  =================================================================
Bits        Width  Field
==========  =====  =================================================================
15:0        16     position ``p`` of the event's first bit; 16'hFFFF marks an empty record
18:16       3      event number ``t``
21:19       3      flip mask
33:22       12     metric ``M``, signed
38:34       5      change in syndrome weight of the event alone, signed
90:39       52     footprint: run ``e`` in bits ``39 + 13e + 12`` to ``39 + 13e``, block row in the top 5 bits, start offset in the low 8
102:91      12     syndrome bits: bit ``91 + 3e + j`` is the syndrome of check ``144 r_e + (start_e + j) mod 144``
103         1      single-only flag
113:104     10     index ``i``
114         1      report context ``x``
127:115     13     zero
==========  =====  =================================================================

Run ``e`` has the block row ``r_e`` of entry ``e`` of column ``c`` and the start offset ``start_e = (o + s_e) mod 144``. The flipped bits of the event touch checks ``144 r_e + (start_e + j) mod 144`` for each flipped ``j``. The syndrome bits are stored for ``j`` = 0 to 2 whether or not ``j`` flips.

An event whose flipped bits run into column ``c + 1`` is single-only. Its change in weight is exact over both columns, counting a check touched twice as unchanged, and its runs and syndrome bits are those of column ``c``. An empty record has position 16'hFFFF, its index and context, and zero elsewhere.

The change in weight of an event alone is the sum over its touched checks of ``1 - 2 s``, where ``s`` is the check's syndrome bit. It lies between -12 and +12.

Search
~~~~~~

The initial syndrome weight ``W`` is the number of unsatisfied checks in the report. A combination of records is scored by its resulting weight ``W + dW`` and its summed metric. ``dW`` sums ``1 - 2 s`` over every check that the combination touches an odd number of times.

A combination is invalid, and is never returned, when it holds an empty record, when a pair or triple holds a single-only record, or when two of its events start fewer than three bits apart.

The search runs in jobs, which are handed to the lanes in a fixed order:

1. Singles: 128 jobs, one for each row of eight records, ``i`` = 0 to 1,023.
2. If ``W >= TRIPLE_THRESHOLD``: triples ``(i, j, k)`` with ``i < j < k < TRIPLE_POOL``. One job for each prefix ``(i, j)``, in ascending order of ``i`` and then ``j``, streams ``k`` from ``j + 1`` to ``TRIPLE_POOL - 1``.
3. Otherwise, if ``W >= PAIR_THRESHOLD``: pairs ``(i, j)`` with ``i < j < PAIR_POOL``. One job for each prefix ``i`` streams ``j`` from ``i + 1`` to ``PAIR_POOL - 1``.
4. Otherwise singles only.

A pair or triple stream longer than 256 combinations is handed out as consecutive jobs of 256, in order, and a last job with the rest. These jobs keep the prefix of their stream. Each job takes one lane until it ends, so this bounds the time by which the last job can outlast the window.

A job is charged to the window when it is handed out. A single job costs its eight combinations. A pair or triple job costs its combinations plus 12, which stands for the cycles its lane spends loading prefixes and on partial rows, so that the window bounds the search time as well as the count. The scheduler hands out no further job once the summed cost reaches 4,608 x ``LANES``, and every job handed out is finished unless the search reaches its time limit. No combination is tested twice, and the number handed out goes to the ring register ``LAST_TESTED``.

A search also has a time limit of 5,440 cycles, counted from the cycle in which it starts. From cycle 5,440 on no job is handed out and the lanes issue nothing, as after a zero-weight result. Without record writes the reference model's lane schedule ends the last test of every legal configuration by cycle 4,913 at four and at eight lanes, and the RTL's lanes are faster (see Timing of a report). So only the record writes of an overlapping report can take a search to the limit (see Record writes against lane reads). Below the limit the combinations tested depend only on the configuration and ``W``, never on timing. A search that reaches the limit returns the best of the combinations issued before it, and which ones those are depends on the timing of the record writes. The limit never cuts the singles, which are handed out first and end a few hundred cycles into the search.

The first valid combination with resulting weight 0 stops the search: no job is handed out after it and the lanes stop issuing. Results already in flight are still scored. If no zero is found and the search does not reach its time limit, every combination of the window is scored.

The combination returned is the best scored one: lowest resulting weight, then largest summed metric, then first in canonical order. Canonical order puts singles before pairs before triples, and orders each kind by its record indices ``(i, j, k)``. If more than one zero-weight combination exists, which of them is found first depends on timing, so which one is returned is free. It has resulting weight 0 unless the search reaches its time limit before testing any. With exactly one, it is returned unless the search reaches its time limit before testing it.

If ``W = 0`` the report is answered corrected with no flips and no search.

Flip list
~~~~~~~~~

The block answers every report it took, in the order it took them, with one flip list on the 32-bit stream. The header beat is followed by the data beats, and ``dec_out_last`` marks the final beat.

=======  ==============================================================
Bits     Header beat
=======  ==============================================================
7:0      sector number of the report
9:8      status: 0 corrected, 1 best effort, 2 expired, 3 malformed
13:10    number of flipped bits (0 to 9), 0 on a list with no gain 1
25:14    resulting weight ``W + dW`` (0 for expired and malformed)
27:26    kind of the combination returned: 0 no flips, 1 single, 2 pair, 3 triple
28       no gain: 1 on a best-effort list whose resulting weight ``W + dW`` is not lower than ``W``, otherwise 0
31:29    zero
=======  ==============================================================

An expired or malformed list, and the answer to a report with ``W = 0``, have kind 0 and no gain 0. A corrected list has no gain 0. Release 1.2 adds the kind and no-gain fields as an ECO on the routed layout of release 1.1, whose netlist gives zero in bits 31 to 26.

A best-effort list with no gain 1 is the header alone. Its number of flipped bits is 0 and the header carries ``dec_out_last``. Its kind, weight and no-gain fields still describe the best combination found. The decoder's retry policy discards the flips of such a list, so they are not sent. Release 1.3 made this change as an ECO on its routed layout, whose base netlist still sent the data beats of a list with no gain 1, with their number in bits 13 to 10. Release 1.4 has the change in the RTL.

Each data beat holds two 16-bit bit positions, the first in bits 15 to 0. The positions are listed event by event in ascending record index, and in ascending order within an event. An odd count leaves 16'hFFFF in the upper half of the last beat. A corrected list has weight 0. A best-effort list that lowers the weight carries the flips of the best combination found and has at most five data beats. A best-effort list without gain, an expired or malformed list and the answer to a report with ``W = 0`` are the header alone.

Timing of a report
~~~~~~~~~~~~~~~~~~

The latency is counted from the header beat of a report to the last beat of its flip list, with ``dec_out_ready`` high and the report's beats offered at full rate. A report that finds both contexts free runs its front end and then its search.

=================================================  ============
Step                                               Cycles
=================================================  ============
Header and 252 syndrome beats                      253
2,304 decision beats at 8 bits a cycle             4,606
Correlator, ranking and record builder drain       about 100
Search start after the record builder              2
Search, ended by its last result or the limit      at most 5,453
Flip list, header and up to five data beats        at most 6
Total                                              about 10,420
=================================================  ============

A search ends 14 cycles after its last test, or 13 cycles after the time limit stops it, so it takes at most 5,453 cycles. A report whose header arrives while the previous report is searched waits for that search to end before its own starts. The next header is taken only once the previous record builder has finished, at the earliest one cycle before that report's search starts, so the wait covers at most the whole of the previous search. This is the worst case, and it holds for every legal input because both searches stop at the time limit.

=================================================  ============
Step                                               Cycles
=================================================  ============
Header to the start of the previous search         at most 1
Previous search                                    at most 5,453
Start of this report's search                      2
This search                                        at most 5,453
Flip list, header and up to five data beats        at most 6
Total, against the limit of 11,000                 at most 10,915
=================================================  ============

Without record writes the reference model's lane schedule gives the longest search over every legal pool of pairs and of triples, at four and at eight lanes, for triples with ``TRIPLE_POOL`` 783 at ``LANES`` = 4. Its last test comes 4,913 cycles after the start, well inside the limit. The model is a bound rather than an exact schedule, because the RTL's lanes queue their next job. In the runs compared they ended write-free searches 40 to 160 cycles earlier than the model. The record writes of an overlapping report add up to about 650 cycles, so a long search overlapped by them can reach the limit. At the line rate, reports of consecutive sectors arrive at least 12,995 cycles apart at 1.41 GHz and 13,824 at 1.5 GHz, so a search is then never overlapped.

``make latency-scan`` runs three reports back to back on the RTL, at both lane counts, for every pool whose search in the model comes within 60 cycles of the longest. Each report has a single error among random unsatisfied checks, so that its list does not depend on where a search is cut. The longest latency was 10,911 cycles at eight lanes (``TRIPLE_POOL`` 257), where both searches ran to the limit, and 10,833 at four lanes (``TRIPLE_POOL`` 985), where none did.

The bench measures the longest latency and prints it as ``FIGURE flip_latency_cycles N``.

Overlap of reports
~~~~~~~~~~~~~~~~~~

Two report contexts ``x`` = 0 and 1 alternate. A context holds the report's syndrome in words ``64 x`` to ``64 x + 62`` of the syndrome map, and its records in rows ``128 x`` to ``128 x + 127`` of the candidate banks. While one report is searched, the next report's front end (header, syndrome, correlation, ranking and record building) runs in the other context. Its search starts when the previous search has ended. Every report takes a context until its list is sent, expired, malformed and ``W`` = 0 reports included. A third report waits with ``dec_in_ready`` low on its header until a context is free.

Shared resources
----------------

Ingest and correlator on one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sample bank has one port. When the ingest writes a bank in the cycle in which the correlator would read it, the write goes first and the correlator repeats the read in the next cycle, holding its decision input. This happens only while the ingest refills the slot under correlation.

Overwrite of the slot under correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingest never waits. If it writes word ``w`` of the slot that a report is correlating and the correlator has not yet read word ``w``, the report is aborted: its correlation stops, its remaining beats are counted and dropped, and it is answered expired. A report whose correlation has not started when the ingest reaches word 0 of its slot is aborted the same way. At the ports the rule reads as follows. A report is aborted if detector word ``w`` of its slot is taken before the decision beat that holds bits ``8w`` to ``8w + 7``, and answered normally if the word is taken after that beat. If both are taken in the same cycle, the outcome is free. Once the correlator is ahead of the ingest it stays ahead, because it reads a word every cycle and the line rate brings one every 2.82 cycles at 1.41 GHz and every 3.0 at 1.5 GHz.

Record writes against lane reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record builder of the next report can write a candidate bank while a search reads the banks. The write wins. The lane that would read that bank in that cycle issues nothing, and reads the record on its next visit to the bank. Each such write delays its lane by 1 to 8 cycles, and the 1,024 writes of a report can lengthen a search by up to about 650 cycles. The window counts combinations, not cycles, so no combination is lost unless the search reaches its time limit (see Search).

Syndrome map
~~~~~~~~~~~~

The decoder input writes a report's syndrome before its record builder starts. The next header is taken only after the previous record builder has finished, so writes and builder reads never meet.

Shift table writes
~~~~~~~~~~~~~~~~~~

A shift-table write from the ring waits until no record builder is running, so a report is built with one table throughout. A write that waits stores the word as it was at its ``SHIFT_DATA_HI`` write. A report uses the table as it stands at its last syndrome beat, when its record builder starts. A write that reaches the block within a few ``ring_clk`` cycles of that beat may fall on either side.

Configuration
-------------

The ring sets the configuration registers in its own domain. After each complete write to one of them (0x01 to 0x0E) the ring side copies them into its shadow registers and raises a request. No other frame starts a copy. The ``clk`` side acts only on a rising request, as seen through its synchronizer, which reads 0 after a ``clk`` reset. It copies the shadow registers into staging registers and acknowledges. The ring side holds the shadow registers until the acknowledge, then lowers the request and waits for the acknowledge to fall. Writes that arrive meanwhile start another copy after that.

The staging registers move into use when no report is in the front end or the search. So a report is processed with one configuration throughout.

After a ``clk`` reset the ``clk`` side raises its reload request. The ring side answers it with a new copy of all its registers. A request that was already high across the ``clk`` reset is seen as rising and is acknowledged, so the handshake never stalls. The block takes no header until the first copy after a ``clk`` reset has been moved into use.

Status registers are carried the other way by the same kind of handshake: the ``clk`` side snapshots them whenever they change and no transfer is in flight.

A shift-table write has its own request and acknowledge. The ``clk`` side acknowledges after the word is written.

Resets
------

Each clock has its own active-low reset, asserted asynchronously and released through a two-stage synchronizer. Logic behind the synchronizer resets synchronously. The handshake outputs ``det_ready``, ``dec_in_ready``, ``dec_out_valid`` and ``ring_out`` are forced inactive by the synchronizer's output, which falls as soon as the reset is asserted, so no transfer completes in a reset's first cycle.

============================  ==================================================================
Reset                         What it does
============================  ==================================================================
``rst_n`` alone               Both slots empty and every report in flight lost (no flip list).
                              The ingest drops words until the next ``det_first`` and the decoder
                              input drops beats until the next ``dec_in_first``, which are then
                              taken normally. The ``clk`` side asks the ring for its
                              configuration and takes no header until it is in use. The ring
                              side keeps running.
``ring_rst_n`` alone          ``ring_out`` idles (all zero). The ring registers return to their
                              reset values, no copy starts, and the ``clk`` side keeps its
                              configuration in use. The next write to 0x01 to 0x0E copies the
                              whole register set. ``REPORTS`` and ``LAST_TESTED`` read 0 until
                              the ``clk`` side's next change.
Both                          As above; the first copy after both brings the reset values.
============================  ==================================================================

An access in the first cycle after a reset ends is taken normally: ``det_ready`` is high then, and ``dec_in_ready`` rises once the configuration is in use.

Malformed reports
-----------------

A report whose ``dec_in_last`` arrives on another beat than 2,556, or that is cut by a new ``dec_in_first``, is malformed. Its processing stops, and it is answered malformed, in order, once it ends. A transfer without ``dec_in_first`` on its first beat is dropped up to its ``dec_in_last`` and gets no answer. A beat with ``dec_in_first`` always starts a report, also inside a transfer that is being dropped.

Configuration ring
------------------

The ring is an 8-bit daisy chain on ``ring_clk``. Each node passes what it receives to ``ring_out`` exactly two ``ring_clk`` cycles later, changed as this section says. The protocol frames itself: a byte with bit 7 set starts a frame, and every other byte carries seven bits. A frame is seven bytes, and a byte with bit 7 set inside a frame starts a new one and drops the rest of the old. Bytes with bit 7 clear outside a frame are idle and leave the node as zero.

======  ====================================================================
Byte    Contents
======  ====================================================================
0       bit 7 set, bits 6:5 operation, bits 4:0 hop count
1       register address in bits 6:0
2 to 6  data, seven bits a byte from the lowest: byte 2 holds bits 6:0, byte 6 holds bits 31:28 in its bits 3:0 and zero in bits 6:4
======  ====================================================================

The operations are 0 write, 1 read, 2 write acknowledge and 3 read reply. A node passes a write or read with a hop count above zero with the count lowered by one. It takes one with hop count zero: a write becomes a write acknowledge and is applied once all seven bytes have arrived, and a read becomes a read reply carrying the register's value in bytes 2 to 6. Acknowledges and replies pass unchanged.

Registers
~~~~~~~~~

==========  =================  ======  ============  ================================================
Address     Name               Access  Reset         Fields
==========  =================  ======  ============  ================================================
0x00        ``ID``             RO      0x00EE0001    block identification
0x01        ``TARGET``         RW      0x00000000    tap ``g_i`` in bits ``6i + 5`` to ``6i``, signed
0x02        ``EVENTS_LO``      RW      0x00000000    events 0 to 3, six bits each: mask in bits 2:0, signs in bits 5:3
0x03        ``EVENTS_HI``      RW      0x00000000    events 4 to 7, as above
0x04-0x0B   ``ENERGY0-7``      RW      0x00000000    bits 16:0, energy ``E_t`` of event ``t``, unsigned
0x0C        ``METRIC_SHIFT``   RW      0x00000000    bits 3:0
0x0D        ``THRESHOLDS``     RW      0x00180001    ``PAIR_THRESHOLD`` in bits 11:0, ``TRIPLE_THRESHOLD`` in bits 27:16
0x0E        ``POOLS``          RW      0x003000C0    ``PAIR_POOL`` in bits 10:0 (2 to 1,024), ``TRIPLE_POOL`` in bits 26:16 (3 to 1,024)
0x10        ``SHIFT_ADDR``     RW      0x00000000    block column, bits 7:0
0x11        ``SHIFT_DATA_LO``  RW      0x00000000    bits 31:0 of the table word
0x12        ``SHIFT_DATA_HI``  RW      0x00000000    bits 51:32 of the table word in bits 19:0; a write starts the table write
0x18        ``STATUS``         RO      0x00000000    bit 0 configuration copy in progress, bit 1 table write in progress, bit 2 a table write was dropped (sticky until ring reset)
0x19        ``REPORTS``        RO      0x00000000    bits 15:0 flip lists sent since ``clk`` reset
0x1A        ``LAST_TESTED``    RO      0x00000000    bits 16:0 combinations of the last search since ``clk`` reset, 0 before it
==========  =================  ======  ============  ================================================

A table word holds four entries, entry ``e`` in bits ``13e + 12`` to ``13e``: block row in the top 5 bits and shift in the low 8. A write to ``SHIFT_DATA_HI`` writes ``SHIFT_DATA_HI`` and ``SHIFT_DATA_LO`` to word ``SHIFT_ADDR`` of the table, and ``SHIFT_ADDR`` then advances by one (from 255 to 0). So you load the table with ``SHIFT_ADDR`` once and then two writes for each column, 512 frames in all. The table write takes less than one frame, so a controller that sends frames back to back never finds it busy. A write to ``SHIFT_DATA_HI`` while a table write is in progress is dropped, leaves ``SHIFT_ADDR`` unchanged and sets ``STATUS`` bit 2. Bits outside the fields read as zero. Reads of other addresses return zero, and writes to them are acknowledged and ignored. The copy into the ``clk`` domain carries addresses 0x01 to 0x0E. ``POOLS`` values outside their range are clamped as they are written, and read back clamped.

Ports
-----

=====================  ===  =====  ======================================================
Port                   Dir  Width  Function
=====================  ===  =====  ======================================================
``clk``                in   1      main clock, period by speed grade
``rst_n``              in   1      main reset, active low, asynchronous assertion
``ring_clk``           in   1      ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``         in   1      ring reset, active low
``det_data``           in   64     detector samples
``det_sector``         in   8      sector number, the same on every word of a sector
``det_first``          in   1      first word of a sector
``det_last``           in   1      last word of a sector
``det_valid``          in   1      word valid
``det_ready``          out  1      high outside reset
``dec_in_data``        in   16     failure report beats
``dec_in_first``       in   1      header beat
``dec_in_last``        in   1      last beat
``dec_in_valid``       in   1      beat valid
``dec_in_ready``       out  1      beat taken when high with ``dec_in_valid``
``dec_out_data``       out  32     flip list beats
``dec_out_last``       out  1      last beat of a flip list
``dec_out_valid``      out  1      beat valid
``dec_out_ready``      in   1      beat taken when high with ``dec_out_valid``
``ring_in``            in   8      ring input, on ``ring_clk``
``ring_out``           out  8      ring output, on ``ring_clk``
``scan_en``            in   1      scan shift enable, forces the clock gates on
``scan_mode``          in   1      scan mode, resets to their pins
``scan_in``            in   16     scan chain inputs, chain 15 on ``ring_clk``
``scan_out``           out  16     scan chain outputs
=====================  ===  =====  ======================================================

Every output is driven by a flip-flop beside its pin. Every input but two goes straight into a flip-flop beside its pin. The handshake inputs ``dec_in_valid`` and ``dec_out_ready`` enter the enable logic of 21 flops of the decoder input and 203 flops of the flip output in the same cycle, so their input budget covers that logic too. ``det_first`` and ``dec_in_first`` mark the start of a sector and of a report. With them the block takes the first complete transfer after a reset, which it would lose if it had to drop its input up to the next ``det_last`` or ``dec_in_last``.

Clocks and modes
----------------

==============  ==============  ====================================  ======================================
Clock           Port            Period                                Domain
==============  ==============  ====================================  ======================================
``clk``         ``clk``         by speed grade in ``func`` (below),   everything but the ring node
                                10 ns in ``scan_shift``
``ring_clk``    ``ring_clk``    10 ns                                 ring node, shadow and status registers
==============  ==============  ====================================  ======================================

The block has two speed grades on one layout. In ``func`` the main clock runs at 709 ps (1.41 GHz) in the first grade and at 666 ps (1.5 GHz) in the second. The constraints of both modes take this period from the environment variable ``CLK_PERIOD_PS``, and the one-cycle bounds on the reset and on the crossings between the two clocks follow it. Synthesis and the layout flow, repair included, run at 666 ps, and each grade is signed off on that one layout with its own limits. The port budgets are the same absolute delays in both grades: 320 ps at the detector ports, 250 ps at the decoder ports and 4.5 ns at the ring ports. The faster grade therefore leaves the logic at the ports 43 ps less of the cycle.

In ``scan_shift`` both ``scan_en`` and ``scan_mode`` are 1, both clocks run at 100 MHz and the clock gates are forced on. There are 16 chains, 15 on ``clk`` and one on ``ring_clk``. No chain crosses domains or ends on a synchronizer's first stage.

The correlator, ranking, record builder, crossbar, lanes, scheduler and flip output each sit behind a clock gate that is open while a report is in that unit. The ingest, the decoder input and the configuration copy are never gated, because sectors, headers and configuration arrive between failures.

Each gate is open in the cycles below, and throughout a ``clk`` reset, because the units behind it reset synchronously.

================  ============================  ==============================================================
Gate              Unit                          Open
================  ============================  ==============================================================
``u_corr_gate``   correlator                    from ``front_start`` until ``builder_done`` or ``front_abort``
``u_rank_gate``   ranking                       as ``u_corr_gate``
``u_build_gate``  record builder                as ``u_corr_gate``
``u_xbar_gate``   candidate crossbar and banks  while ``u_corr_gate`` or ``u_lane_gate`` is open
``u_lane_gate``   tester lanes                  from ``search_start`` until ``search_done``
``u_sched_gate``  search scheduler              as ``u_lane_gate``
``u_flip_gate``   flip output                   from ``search_done`` or ``rx_res_valid`` until ``flip_sent``
================  ============================  ==============================================================

No unit's gated clock therefore makes an edge while the block is idle. The block is idle from eight ``clk`` cycles after a reset ends, or after the last beat of a flip list is taken with no other report outstanding, until the next header is taken.

Each of the 36 sample banks, the shift table and the syndrome map also has a clock gate of its own, inside its SRAM wrapper. The gate is open in exactly the cycles in which the wrapper's ``ce`` is 1, and ``scan_en`` forces it on. The macro's clock pin draws 1.345 pJ on each edge whether or not ``ce_in`` is 1, so an ungated macro draws 3.8 mW at 1.41 GHz. At most one bank is written and one read in a cycle. On the sustained workload the 38 macros together are enabled 53,253 times in 139,180 cycles, or 0.38 macros a cycle. These gates open between reports too, because the ingest writes the samples of every sector. The candidate banks stay behind ``u_xbar_gate``, which clocks them throughout a report and a ``clk`` reset.

Candidate read
--------------

A lane's read of a candidate bank takes exactly five cycles, from the lane's request register to the record in the lane. There is no multicycle path on these stages.

====  =====================================  ==========================
Edge  Register                               Placed
====  =====================================  ==========================
0     lane request (bank, row, operation)    in the lane
1     bank address, enable, write data       at the bank's pin channel
2     SRAM address latch                     in the macro
3     bank read register, 128 bits           at the bank's pin channel
4     crossbar return register               crossbar centre
5     lane record register                   in the lane
====  =====================================  ==========================

Lane ``l`` may read only bank ``(t + l) mod 8`` in cycle ``t``, so no two lanes meet on one bank. ``LANES`` cannot exceed 8, because the eight single-port banks serve at most eight reads a cycle. A ninth lane would be given the same bank as lane 0 in every cycle. Elaboration stops with an error for a ``LANES`` value outside 4 to 8.

A record write for bank ``b`` in cycle ``t`` takes the slot of the lane that would read ``b`` then. The RTL asserts in every lane that the index and context in the record that reaches the lane at edge ``t + 5`` equal those requested at edge ``t``.

A candidate bank is enabled at edge 1 only for a record write to that bank or a read request of the lane whose turn it is on that bank. In any other cycle its enable is low, so it makes no access that no lane takes. The enable is also low in reset from the second ``clk`` edge on, and the crossbar clock stops while the block is idle (see Clocks and modes).

Memories
--------

==================  ====================  =====  ==============================================
Memory              Macro                 Count  Contents
==================  ====================  =====  ==============================================
Sample banks        ``fakeram_256x64``    36     slot ``s`` in banks ``18 s`` to ``18 s + 17``
Candidate banks     ``fakeram_256x128``   8      1,024 records in each of two contexts
Syndrome map        ``fakeram7_128x64``   1      context ``x`` in words ``64 x`` to ``64 x + 62``
Shift table         ``fakeram_256x64``    1      one word for each block column
==================  ====================  =====  ==============================================

All are single-port and clocked by ``clk``, and none is reset. Read data appears after the edge that takes the address. The syndrome map word ``64 x + m`` holds checks ``64 m`` to ``64 m + 63``, lowest in bit 0.

Units
-----

============================  ======================  ========================================================
Unit                          Module                  Function
============================  ======================  ========================================================
Sample ingest                 ``sample_ingest``       registers the detector port, tracks the two slots, writes words
Sample memory                 ``sample_banks``        36 sample banks, ingest write first, correlator read otherwise, read word selected in two register stages
Decoder input                 ``decoder_rx``          parses reports, writes the syndrome map, counts ``W``, feeds decisions, runs the two report contexts
Correlator bank               ``correlator_bank``     residual, matched filter and 64 event metrics a cycle
Ranking                       ``event_ranking``       comparison tree, eight interleaved best-16 lists, merge
Record builder                ``record_builder``      footprints, syndrome bits and change in weight, record writes
Candidate crossbar            ``candidate_crossbar``  eight candidate banks, request and return paths of the five-cycle read
Tester lane                   ``tester_lane``         one combination a cycle against up to two prefix records
Search scheduler              ``search_scheduler``    jobs in canonical order, window count, zero stop, best result
Flip output                   ``flip_tx``             flip lists in report order
Ring node                     ``config_ring``         ring framing and registers on ``ring_clk``
Configuration crossing        ``config_sync``         ``clk`` side of the configuration, status and table handshakes
SRAM wrappers                 ``sram_256x64``         one macro each of the three kinds, read data in the cycle after the address;
                              ``sram_256x128``        ``sram_256x64`` and ``sram_128x64`` clock their macro through an SRAM
                              ``sram_128x64``         clock gate
Clock gate                    ``clock_gate``          the kit's integrated clock gate, forced on by ``scan_en``
SRAM clock gate               ``sram_clock_gate``     the kit's x5 integrated clock gate, open in the cycles that enable its macro
Synchronizer                  ``sync_cell``           two flip-flops for one asynchronous bit
Reset synchronizer            ``reset_sync``          asynchronous assertion, two-stage release, bypassed in ``scan_mode``
============================  ======================  ========================================================

Every unit runs on ``clk`` (its gated copy where it has a gate) and a synchronous active-low reset ``rst_n`` from ``reset_sync``, except ``config_ring``, which runs on ``ring_clk``. Signals between units are registered at their source unless a row below says otherwise. The record format, indices and banks are as above.

Sample path
~~~~~~~~~~~

=========================================  ==============  ========================================================
Signal                                     From, to        Meaning
=========================================  ==============  ========================================================
``ing_wr_valid, ing_wr_slot``              ingest, banks,  one word written in this cycle; ``ing_wr_word`` is 0 to
``ing_wr_word[12:0], ing_wr_data``         correlator      4,607, ``ing_wr_bank`` is ``18 s + w mod 18`` and
``ing_wr_bank[5:0], ing_wr_row[7:0]``                      ``ing_wr_row`` is ``w / 18``
``slot_held[1:0], slot_sector[2][8]``      ingest, rx      slot table
``smp_rd_req, smp_rd_bank[5:0]``           correlator,     read request in this cycle, driven from registers, with
``smp_rd_row[7:0]``                        banks           bank and row kept by counters
``smp_rd_gnt``                             banks, corr.    combinational: the request is taken (no ingest write to
                                                           that bank)
``smp_rd_valid, smp_rd_data[63:0]``        banks, corr.    data of a granted request, four cycles after it
=========================================  ==============  ========================================================

Front end
~~~~~~~~~

===========================================  ==================  ========================================================
Signal                                       From, to            Meaning
===========================================  ==================  ========================================================
``front_start, front_slot, front_ctx``       rx, correlator,     a report with a held sector enters the front end (pulse)
                                             builder
``dec_bits_valid, dec_bits[7:0]``            rx, correlator      eight decisions, lowest position in bit 0
``dec_bits_ready``                           correlator, rx      combinational: the byte is taken
``corr_abort``                               correlator, rx      the ingest overtook the correlator (pulse)
``rk_valid, rk_ready``                       ranking, builder    one ranked entry, in rank order, 16 per sub-block
``rk_sub_block[5:0], rk_rank[3:0]``          ranking, builder    entry; ``rk_empty`` marks an empty rank
``rk_pos[15:0], rk_type[2:0]``
``rk_mask[2:0], rk_metric[11:0]``
``rk_empty``
``syn_wr_valid, syn_wr_addr[6:0],``          rx, syndrome map    one syndrome word
``syn_wr_data[63:0]``
``syn_rd_en, syn_rd_addr[6:0]``              builder, map        read; ``syn_rd_data`` is valid in the next cycle
``sht_rd_en, sht_rd_addr[7:0]``              builder, table      read; ``sht_rd_data[51:0]`` is valid in the next cycle
``builder_busy``                             builder, sync       a report is being built
``builder_done, builder_ctx``                builder, rx         last record of the report written (pulse)
===========================================  ==================  ========================================================

Record writes and search
~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ===================  =====================================================
Signal                                         From, to             Meaning
=============================================  ===================  =====================================================
``wr_pre_valid, wr_pre_bank[2:0]``             builder, lanes       the record write of the next cycle
``wr_valid, wr_bank, wr_row[7:0],``            builder, crossbar    record write in this cycle; it wins the bank
``wr_data[127:0]``
``phase[2:0]``                                 scheduler, all       cycle number modulo 8
``req_valid[l], req_row[l][7:0]``              lane, crossbar       edge-0 request of lane ``l`` for bank ``(phase + l) mod 8``
``ret_data[l][127:0]``                         crossbar, lane       edge-4 return register
``search_start, search_ctx, search_w[11:0]``   rx, scheduler        a built report starts its search (pulse)
``job_valid[l], job_*``                        scheduler, lane      a job: kind, prefix indices, first and last streamed index
``job_ready[l]``                               lane, scheduler      the lane can take a job (up to three tests before its job ends)
``stop``                                       scheduler, lanes     a zero was found: issue nothing more
``res_valid[l], res_*``                        lane, scheduler      one scored combination: valid, weight, metric, key, events
``search_done`` and result                     scheduler, flip_tx   status, weight, up to three (position, mask) pairs
``rx_res_valid, rx_res_ctx, rx_res_status``    rx, flip_tx          expired, malformed or zero-weight result without search
``flip_sent, flip_ctx``                        flip_tx, rx          a flip list went out; its context is free (pulse)
=============================================  ===================  =====================================================

Configuration
~~~~~~~~~~~~~

``config_sync`` gives every ``clk`` unit the configuration in use (``cfg_*``, static while a report is in the block) and ``cfg_valid``. It moves staging into use when ``decoder_rx`` reports ``idle`` (no report in the front end or search). It writes the shift table when ``builder_busy`` is low, and reads the status counters from ``flip_tx`` and the scheduler.

Floorplan
---------

The outline is an L. Its bounding box is 393.12 by 244.08 um (95,953 um2, aspect ratio 1.61), and the top-right quarter, above and right of the inner corner at (196.56, 122.04), is a notch that holds the decoder's input-buffer macros at the level above. The logic forms one spine at mid-height, from the detector pins on the left edge to the flip pins under the notch, in data-flow order: ingest, sample read multiplexers, correlator bank, ranking, record builder, crossbar, tester lanes, scheduler and flip output. The spine runs across the left arm between the upper and lower sample banks and goes on to the right as the lane strip, between the candidate banks and the notch.

Outline
~~~~~~~

The outline was fixed at RTL freeze from the frozen netlist. Its cells take about 14,100 um2 when every flop is counted at the size of its scan twin, so 62% utilization needs about 22,760 um2 of rows. The macros with their halos, pin channels and gaps took 49,012 um2 in the plan at freeze. The L is three quarters of the bounding box and must hold both, which limits the box to 96,000 um2, or 391.9 by 244.9 um at an aspect ratio of 1.6. The plan below takes 50,535 um2 of that for macros, halos, channels, gaps, the channel mouths, the corner gap's floor and the core margin, so its utilization comes out above 62%. The height is a whole number of 2.16 um steps (eight rows), and the width a whole number of 4.32 um steps, so that the inner corner lies on the row and site grid. The largest such box under the limit is 393.12 by 244.08 um.

Macro plan
~~~~~~~~~~

The sample banks and the shift table are 16.72 by 42 um, the candidate banks 16.72 by 84 um and the syndrome map 16.72 by 21.6 um. Every macro is R0 or MY, so its M4 supply stripes run horizontal under the M5 straps. A macro has all its signal pins on one long edge on M4, at a pitch of 0.288 um (0.144 um on the syndrome map). Macros stand in column pairs whose pin edges face a shared channel 6 um wide. A sample channel takes the pins of four macros (556), and a candidate channel those of two (534). A pin leaves on M4 into the channel and rises there to M5, and most wires then cross the macros on M6 and M7, because a macro blocks only M1 to M4. Each channel opens onto the spine or the lane strip, where the registers of its macros are placed. A macro has a 1 um halo on every side, so two pairs stand 2 um apart.

=========================  ==================================================================
Macros                     Place
=========================  ==================================================================
Sample banks 0 to 15       four column pairs in two rows above the spine, in the left arm
Shift table, syndrome map  one column at the right end of the left arm's upper half, against the notch
Sample banks 16 to 31      four column pairs in two rows below the spine, left of the corner gap
Sample banks 32 to 35      the fifth pair in two rows, under the inner corner, against the candidate banks
Candidate banks 0 to 7     four column pairs in the bottom-right arm, under the lane strip
=========================  ==================================================================

The sizes below follow from the macros. A column pair is 39.44 um wide (two 16.72 um macros and the channel), and 41.44 um with its halos. A sample column is 86 um tall (two 42 um macros 2 um apart), and a candidate column 84 um.

==================================  ==========  =================================================================
Dimension                           Size (um)   Made of
==================================  ==========  =================================================================
Bottom arm, left to right           393.12      1.08 margin, four sample pairs (163.76), corner gap (22.00),
                                                fifth sample pair and four candidate pairs (205.20), 1.08 margin
Left arm, upper half                196.56      1.08 margin, four sample pairs (163.76), shift table channel
                                                (13.92), shift table column (16.72), 1.08 margin
Left arm, bottom to top             244.08      1.08 margin, sample rows (86.00), halos (2.00), spine (67.92),
                                                sample rows (86.00), 1.08 margin
Lane strip, candidate banks to      34.88       between the candidate banks' halo and the notch, less the
notch                                           1.08 margin
==================================  ==========  =================================================================

The corner gap between the fourth and fifth lower sample pairs is 22 um wide and carries the ring, scan, clock and reset pins from the bottom edge up to the spine. It has no rows below 30 um. Cells lower in the gap would reach the candidate banks along the bottom margin and over the fifth pair, where M6 is the only horizontal layer, and in the first layout of this plan they crowded those tracks. The fifth pair straddles the inner corner. Its channel opens onto both the spine and the lane strip, and its read registers sit where the two meet.

Pins
~~~~

============================  ===================================  ========  ========================================
Pins                          Edge                                 Layer     Place
============================  ===================================  ========  ========================================
``det_*`` (76)                left                                 M4        across the spine's height
``dec_in_*`` (20)             notch, vertical inner edge           M4        as the notch pin table gives
``dec_out_*`` (35)            notch, horizontal inner edge         M5        as the notch pin table gives
``scan_*``, ``ring_*``,       bottom                               M5        in the corner gap
``clk``, ``rst_n`` (54)
============================  ===================================  ========  ========================================

The notch pins are placed from the table in *Notch-edge pins*, which gives each pin's offset from the inner corner.

Area
~~~~

The rows are what the L leaves after the 1.08 um core margin, the macros, a 1 um halo around each macro, the floor of the corner gap and the mouth of every pin channel. A mouth is as wide as its channel and 3 um deep, and holds no cells, so that the wires leaving the channel have the vertical tracks there. The shift table stands in the top 42 um of its column, 1.08 um below the top edge, and the syndrome map 2 um below it. A run of rows under 14 um beside a macro is taken out as well, because such a run gets no tap cells. Every pin channel and every gap between pairs falls under that rule.

==================================  ===========
Region                              Area (um2)
==================================  ===========
Bounding box, 393.12 x 244.08 um    95,953
Notch                               23,988
L                                   71,965
Macros (46)                         37,580
Core margin, 1.08 um                1,372
Halos, pin channels, narrow gaps,   11,583
channel mouths, corner gap floor
Rows                                21,430
Rows in the layout                  20,778
Cells after scan insertion          14,103
Cells after placement               14,773
Cells in the final layout           16,186
==================================  ===========

Utilization is the cells' area over the rows' area. The cells after scan insertion fill 65.8% of the plan's rows at the floorplan with release 1.3's netlist, synthesized at 709 ps, and 67.8% with release 1.4's, synthesized at 666 ps, against the target of 62%. The target is held as a lower bound, because the outline may not grow beyond the limit above. The tap step of the flow keeps the 1 um halo beside a macro but cuts rows 2 um above and below one, so the layout holds 20,917 um2 of rows. The cells after scan insertion of release 1.4 (14,527 um2) fill 69.4% of them, and in flow run 72, the layout of release 1.4, the cells of the final layout fill 77.2%. The spine is 67.9 um tall in the left arm and the lane strip 34.9 um tall under the notch.

Spare cells
~~~~~~~~~~~

The layout holds spare standard cells in clusters, so that a small later change can be made in the metal layers alone. Such an ECO only rewires spares and their tie cells. It adds, removes, moves and resizes no cell. The spares are created after global placement, before the placed design is repaired and legalized, so that detailed placement fits them in with the rest.

Each cluster holds 24 spares and one ``TIELOx1`` and one ``TIEHIx1`` cell. The most common small change in this block masks a register's input, which takes one AND2 or OR2 for each register bit and a few gates for the condition, so these lead the mix. Every spare is an LVT cell outside the flow's barred sizes.

==========  ==============  =========  ===========  ==========================================
Type        Cell            In each    Inputs tied  Use
==========  ==============  =========  ===========  ==========================================
``and2``    ``AND2x2``      5          low          masking a bit to 0
``or2``     ``OR2x2``       3          high         masking a bit to 1
``inv``     ``INVx1``       3          low          condition, polarity
``nand2``   ``NAND2x1``     2          low          condition
``nor2``    ``NOR2x1``      2          high         condition
``xor2``    ``XOR2x1``      1          low          parity, compare
``xnor2``   ``XNOR2x1``     1          low          parity, compare
``aoi21``   ``AOI21x1``     1          high         and-or condition
``oai21``   ``OAI21x1``     1          low          or-and condition
``aoi22``   ``AOI22x1``     1          low          2:1 multiplexer with an ``inv``
``oai22``   ``OAI22x1``     1          low          2:1 multiplexer with an ``inv``
``buf``     ``BUFx4``       1          high         a longer or heavier wire
``sdf``     ``SDFHx1``      2          D low        a new register bit
==========  ==============  =========  ===========  ==========================================


A spare is named ``spare_CC_TYPE_K``, where ``CC`` is the two-digit cluster number from 01, ``TYPE`` is the type above and ``K`` counts from 1. The tie cells of a cluster are ``spare_CC_tielo`` and ``spare_CC_tiehi``, and their nets ``spare_CC_lo`` and ``spare_CC_hi``. The outputs of the spare gates are left unconnected. A spare flop's output drives the scan chain on a net named ``spare_CC_sdf_K_out``. Each gate's inputs are tied to the state in which the slow corner's Liberty gives the gate its least leakage. That is low for the NAND, AND, inverter, XOR, XNOR, OAI21, AOI22 and OAI22 cells and high for the NOR, OR, AOI21 and buffer cells, so both tie cells have loads and an ECO finds either constant in every cluster. The spare gates, the tie cells and the tie nets are marked ``dont_touch``, so that repair neither resizes, buffers nor removes them.

The placement starts from 1% of the standard cells at global placement divided by the 26 cells of a cluster, and adds clusters until every register of the units below is within reach (Spare placement). In flow run 72, the layout of release 1.4, the first k-means gives 41 clusters, whose farthest register stands 27.9 um from a centre, so the rule adds one. The 42 clusters hold 1,092 cells and 124.9 um2, 1.03% of the 105,599 standard cells at global placement, and the cells of the final layout fill 77.2% of the rows with the spares and 76.6% without them.

Spare placement
^^^^^^^^^^^^^^^

The clusters are placed where the logic is. The placed standard cells are summed by area into bins of 20 rows (5.4 um), and a weighted k-means over the bins gives the cluster centres. Each centre is then moved to the nearest row where a whole cluster fits inside the core, clear of the macros, their 1 um halos and the placement blockage. Rows are laid only where cells may go, so the channel mouths and the corner gap's floor stay free too. A cluster is laid out in four rows 3.5 um wide, and detailed placement legalizes it. 

Every register of the flip output, the scheduler, the configuration registers, the ring node, the tester lanes and the record builder must have a spare of each type within 32.6 um (Manhattan distance). The reach is set so that a spare gate put into a register's input, with the wire from the old driver to the spare and the wire from the spare to the register, adds at most 15% of the faster grade's cycle (99.9 ps) at SS. The delay is taken from the slow corner's LVT Liberty at an input transition of 40 ps, with an ``INVx1`` as the old driver and the platform's signal wire estimate of 32.3 ohm/um and 0.173 fF/um. Both wires are as long as the reach, and the old driver sees the first one as added load. ``XOR2x1`` is the slowest spare (40.4 ps before any wire) and gives the 32.6 um. The other gate types reach 35.4 to 42.1 um. Release 1.3 took its reach of 35.6 um from the slower grade's cycle. The placement adds clusters until every register of these units has a centre within 27.6 um, which leaves 5 um for the cluster's own size and for legalization.

The rule is the same for every unit and is fixed before any change is known. No cluster is placed for a particular change or unit. A register whose input keeps less setup slack at SS than the reach's share of the cycle may need a spare nearer than the reach, or spares from more than one cluster. The flip output's registers keep the least setup slack of these units, because the decoder's ready reaches them late within its input budget. Release 1.3 added one more cluster near the flip output's registers, and then moved it to their centre, after ECO attempts of its own change had missed setup (run record *Metal-only ECO*). That ECO therefore shows what spares placed with the change in view can do, not what this rule gives a change that was not foreseen.

====================  ===========  ====================================================
Unit                  Registers    Largest distance to the nearest spare of a type (um)
====================  ===========  ====================================================
Flip output           351          22.0
Scheduler             1,279        25.1
Configuration         633          23.4
Ring node             754          23.0
Tester lanes          2,680        28.2
Record builder        1,106        25.3
====================  ===========  ====================================================

The figures are those of ``scripts/spare_reach.py`` on the final layout of flow run 72, which fails if any of them exceeds the reach or if a unit or a type is missing.

Spare flops
^^^^^^^^^^^

The spare flops are clocked from the ungated ``clk`` root before the clock tree is built, so that the tree builder balances them with every other register. An ECO that uses one then changes no clock net, because the ECO's sign-off holds the clock tree frozen. The D input of a spare flop is tied low. Each spare flop takes ``scan_en`` and goes into the scan chain just ahead of its nearest ``clk`` chain flop. The spare takes that flop's scan input, and the flop's scan input then takes the spare's ``QN``. A spare flop used later is then already scannable, and no chain has to change. A synchronizer's first stage is passed over, so that no spare comes ahead of one. The spare flops are not marked ``dont_touch``, because the tree builder stops on a ``dont_touch`` flop. The spare flops lengthen the ``clk`` chains from 1,082 or 1,083 flops by up to a dozen.

Clocks and power
----------------

The ``clk`` tree is rooted at (192.56, 118.04), 4 um inside the inner corner, where the left arm's spine, the lane strip and the corner gap meet. The clock pin lies 118 um below it in the corner gap, and the farthest registers, in the top-left corner and at the right end of the lane strip, are about 320 um and 230 um away. Each SRAM clock pin has a cell of its own placed at the pin, the macro's clock gate or, for a candidate bank, a buffer. Where a register that launches into the macro stands within 20 um of the pin, or failing that any register of its clock, the cell is driven from the input net of that register's leaf buffer. The x5 gate and the buffer, a copy of the leaf buffer, have about the leaf buffer's delay, so the macro sees about the latency of the registers beside it. A gate with no register within 20 um of its pin stays on the tree, and the tree builder brings a leaf to it. With sign-off's parasitics at the fast corner, release 1.5's macros are clocked between 5.7 ps before and 15.2 ps after the registers that launch into them (``make sram-hold``). The sample read selects its word in two register stages, first among the four banks of a column pair beside them and then among the nine pairs at the spine, so that no macro output crosses the die in the macro's own cycle. Every gated unit has its own clock gate behind the root, and ``ring_clk`` has a tree of its own for the ring node. ``scan_en`` has its own buffer tree.

Standard cells use M1 and M2 rails. Signals route on M2 to M7, and M8 and M9 carry only the supplies.

======  ==========  ==========  ==========  ====================================================================
Layer   Width (um)  Pitch (um)  Direction   Use
======  ==========  ==========  ==========  ====================================================================
M1, M2  0.018       0.27        horizontal  rails of the standard cells
M5      0.12        5.4         vertical    straps over the rows, and over every macro across its M4 supply stripes
M6      0.288       5.4         horizontal  straps over the whole core
M7      0.544       16.2        vertical    straps over the whole core, and one more pair at the upper arm's right edge
M8      1.6         16.2        horizontal  straps over the whole core
M9      1.6         16.2        vertical    straps over the whole core, and one more pair at the upper arm's right edge;
                                            the block's supply pins
======  ==========  ==========  ==========  ====================================================================

The regular M7 and M9 pairs stop 8 um short of the upper arm's right edge, where the next pair would fall in the notch, so one more pair stands over the shift table and syndrome map, with its M9 straps centred at 191.48 um (VSS) and 194.68 um (VDD). Every crossing of two straps is joined by a via array. The arrays between M6 and M7 and between M7 and M8 have a cut pitch of 78 nm, and those between M8 and M9 of 114 nm, because the default arrays break the deck's cut spacing. A macro's supply reaches the M9 straps through its own M5 straps and the M6 to M9 mesh above it, so the macro corners are no farther from a strap than any row.

The level above gives each copy of the block at most 160 mW at 1.41 GHz and 170 mW at 1.5 GHz, on the sustained workload at the slow corner, with each macro's power at full rate from the table below counted in. That allowance is 99.2 mW at 1.41 GHz and 105.7 mW at 1.5 GHz for the 46 macros, so the cells and the macros' own Liberty power share the rest. Without their clock gates the 36 sample banks, the shift table and the syndrome map would draw 144 mW at 1.41 GHz on their clock pins alone.

The static IR drop is judged at the slow corner for each speed grade, with the workload's power at that grade's clock and each macro's power at full rate added to it.

==========  ==================  ================
Macro       At 1.41 GHz (mW)    At 1.5 GHz (mW)
==========  ==================  ================
256x64      2.0                 2.13
256x128     3.0                 3.2
128x64      1.2                 1.28
==========  ==================  ================

The powers of the faster grade are those of the slower one scaled by 1.5 / 1.41. The drop's limit is 2.5% on each rail for the block and the level above together. The block takes at most 2.0%, measured with the supply fed at its M9 straps, and leaves 0.5% (3.2 mV) to the level above. The first grid, at twice these pitches, dropped 46% in the flow's estimate. On the outline before this one the block dropped 1.85% on VDD and 1.91% on VSS at sign-off. On the fixed outline release 1.0 (flow run 34) dropped 2.36% on VDD and 2.20% on VSS, worst at the SRAM clock buffers at the end of the corner gap's lowest row and at the syndrome map. The rows there ended 0.3 um short of an M5 strap, and the column's right half drew its supply along 12 um of M6. With the rows kept at the 1 um halo and the edge pair above, the block drops 1.43% on VDD and 1.60% on VSS (flow run 40), within its share.
