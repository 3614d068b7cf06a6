Closing the 1.5 GHz grade
=========================

Release 1.4 signs one layout off at 709 ps and at 666 ps. This record reads the paths of release 1.3 at the shorter period by class, and follows the six flow runs that took the layout to 666 ps within the SLVT share, the row guard and the port-buffer rule. Every flow run below ran the whole flow on eight threads, with synthesis and the flow constrained at 666 ps. Timing is the flow's own, on the extracted layout at the slow corner for setup and the fast corner for hold, unless a line says sign-off.

Release 1.3 at 666 ps
---------------------

Release 1.3's base was rebuilt from commit e7d59e4 and its final layout timed with the functional constraints at 666 ps (``flow/path_dump.tcl``, ``scripts/path_classes.py``). Setup missed by 27.6 ps, with a total of -10,061 ps over 1,167 endpoints in ten classes. The class is taken from the units of the path's start and end. Every other class met, and the ones that the plan names as risks kept room.

=================================  ==========  ======  =========  ======
Class                              Worst (ps)  Missed  Endpoints  Levels
=================================  ==========  ======  =========  ======
Configuration to correlator        -27.6       777     1,067      27
Sample path registers              -25.2       10      1,134      33
Ranking registers                  -23.5       80      7,288      33
Correlator registers               -21.2       43      2,887      28
Lanes to scheduler                 -20.7       3       886        21
Lane registers                     -19.5       80      3,837      26
``dec_in_valid`` to decoder input  -16.0       1       21         9
Correlator to ranking              -15.5       165     318        27
``dec_out_ready`` to flip output   -9.6        1       133        9
Sample path to correlator          -6.0        7       150        27
SRAM read into the record builder  +9.9        0       89         18
Into the sample banks              +23.7       0       2,664      22
Five-cycle read in the crossbar    +45.8       0       2,450      16
Reset tree to clock gates          +52.5       0       7          17
SRAM read into the crossbar        +287.1      0       888        9
=================================  ==========  ======  =========  ======

The configuration class is the matched filter's tap inputs (``u_config.in_use``) into the correlator's multiply-accumulate, the same tree of adders that the correlator's own class runs through. The two port classes are the decoder's valid and ready, which reach logic behind their registers within the 250 ps input budget. Every failing class is logic between registers that release 1.3's synthesis and repair had mapped for 709 ps. None is a wire across the floorplan, an SRAM access or the five-cycle read.

Runs
----

Flow run 67 synthesized the folded RTL at 666 ps and laid it out with release 1.3's flow and spare plan. Every class met. The worst was the configuration class at +6.1 ps, then the correlator's registers at +12.7 ps and the lanes at +14.4 ps. Synthesis at 666 ps gives 96,517 cells against 92,487 at 709 ps, most of them in the correlator (+2,614) and the ranking (+1,231). So the classes above are closed by mapping and repair at the target, and no RTL stage, floorplan or macro change was needed. The cost came in area and Vt: the cells filled 80.0% of the rows, at the flow's guard of 80%, and 21.97% of the cells were SLVT.

Flow run 68 placed the spares by the rule alone, committed in 2157a7d before the run (*Cooma-EEPP design review*, case 33). Setup improved to +20.9 ps, but the SLVT share rose to 25.51%, over the limit of 25%. The stage counts show where.

==================  ========  =========  ====================================
Stage of run 68     Cells     SLVT       Repair
==================  ========  =========  ====================================
Global placement    106,691   17.61%
Clock tree          116,033   18.97%     1,806 setup ends, 9,378 hold buffers
Global routing      119,240   25.51%     20 setup ends, worst -9.2 ps
==================  ========  =========  ====================================

The repair after global routing sizes all cells together, and for 20 endpoints that missed by at most 9.2 ps it swapped 15,779 cells to SLVT (its log lines are in ``tools/logs/global_route_repair_vt.txt``). Flow run 69 bars SLVT cells from that repair (``flow/groute_prepare.tcl``). It swapped 286 cells, the share fell to 17.64%, and setup ended at +7.3 ps. The cells now filled 80.1% of the rows, over the guard.

Of run 69's cells, 11,429 were hold buffers, 6,594 of them ``BUFx2`` and 4,774 ``BUFx4``, 970 um2 or 5.8% of the cell area. On run 68, 3,499 of the buffer strings end at a scan input, where a flop's output meets the next flop's ``SI`` with little wire, and 752 at a flop's data input. The platform bars the kit's ``HB`` delay cells together with every ``*xp*`` cell. Flow run 70 lets hold repair after the tree use ``HB1xp67`` to ``HB4xp67`` and bars them again for setup repair and later stages (``flow/post_cts.tcl``). The hold buffers after the tree fell from 9,378 to 5,195, and the cells filled 78.6% of the rows, with setup at +10.9 ps and hold at +6.3 ps.

A sign-off timing run of the 1.5 GHz configuration on run 68 (``--only slack,electrical,clocks,sdc,constrained``) gave setup +27.5 ps at SS and hold +8.1 ps at FF, 6.6 ps better and 0.3 ps worse than the flow, and failed ``electrical``:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 981 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in[4]

The port buffer of ``ring_in[4]`` was gone, and the input met an AND2 directly. Run 67 shows the same. Flow run 71 marks the 166 port buffers ``dont_touch`` before detailed placement (``flow/place_release.tcl``), so that repair keeps them. The sign-off figures recorded on run 71 failed the same way, because ``ring_in[4]``'s buffer had already gone in timing-driven global placement, before that step. Flow run 72 gives each port that meets logic directly at that step a buffer of its own and keeps all 183 (``insert_buffer``). It found eight: ``ring_in[4]``, ``scan_en``, ``scan_mode``, four scan inputs and ``scan_out[14]``, which an inverter drove. Repair had buffered some of them again later in run 71, but not ``ring_in[4]``. A sign-off timing run of the 1.5 GHz configuration on run 72 passed ``electrical`` and ``slack``, with setup +15.6 ps at SS and hold +0.9 ps at FF.

============================  ========  ========  ========  ========  ========  ========
Figure                        Run 67    Run 68    Run 69    Run 70    Run 71    Run 72
============================  ========  ========  ========  ========  ========  ========
Setup at SS (ps)              +6.1      +20.9     +7.3      +10.9     +8.6      +9.7
Hold at FF (ps)               +9.0      +8.4      +8.6      +6.3      +6.3      +3.2
Cells                         120,772   119,240   119,732   117,354   117,096   114,520
SLVT share                    21.97%    25.51%    17.64%    17.99%    17.62%    18.66%
Rows filled                   80.0%     79.9%     80.1%     78.6%     78.4%     77.2%
Overflow at global route      2         11        11        9         7         5
Router violations             0         0         0         0         0         0
Ports without a buffer        1         1         \-        \-        1         0
============================  ========  ========  ========  ========  ========  ========

Run 72 is the layout of release 1.4. Its classes all meet in the flow's timing: lane registers +9.7 ps, the correlator's registers +10.2 ps, the configuration class +10.9 ps, lanes to scheduler +14.8 ps, correlator to ranking +15.0 ps, the ranking +21.8 ps, the flip output +24.4 ps, ``dec_out_ready`` +45.6 ps, ``dec_in_valid`` +83.3 ps, the five-cycle read +84.7 ps and the reads of the sample banks +110.3 ps. Its hold is least at the address of candidate bank 6, +3.2 ps in the flow and +0.9 ps at sign-off, where the bank's clock arrives 28 ps after its address register's and the SRAM asks 50 ps of hold. The spares keep every register of the named units within 28.2 um of each type, against the reach of 32.6 um. ``make spare-picture`` draws the 42 clusters on run 72's layout.

.. image:: 24-spare-cells.png
   :width: 720

What was not done
-----------------

No RTL change, register stage or retiming was made, because the classes closed at the target without one. The floorplan, the macro placement, the pins and the grid are release 1.3's, and the LEF abstract of run 72 is byte-identical to release 1.3's. Only one seed and thread count was run. The overflow of 5 tracks has free tracks beside each edge and detailed routing ends clean, as in release 1.3, and its edges were not read again. The hold margin of run 72 at the bank address, 0.9 ps at sign-off, was not raised, because a larger hold margin in the flow would have meant a new layout and new sign-off runs within this release. Runs 69 and 70 were not timed by sign-off.
