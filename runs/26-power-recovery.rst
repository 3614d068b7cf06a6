Power recovery
==============

Release 1.5 cuts the block's power on the sustained workload to the specification's budgets of 160 mW at 1.41 GHz and 170 mW at 1.5 GHz, on release 1.4's footprint and with one layout for both grades. This record measures release 1.4 first, then follows the flow runs that built release 1.5's layout. Every flow run ran the whole flow on eight threads at 666 ps. Timing is the flow's own, on the extracted layout, at the slow corner for setup and the fast corner for hold, unless a line says sign-off.

Release 1.4 measured
--------------------

Sign-off's ``power`` check ran on flow run 72, the layout of release 1.4, from a checkout of 38d882f under both grades' configurations (run 75, ``--only power``). ``scripts/power_breakdown.py`` sums ``power/instances.tsv`` by unit and macro type. The macros' full-rate power is the specification's allowance, 2.0, 3.0 and 1.2 mW for each 256x64, 256x128 and 128x64 macro at 1.41 GHz (2.13, 3.2 and 1.28 mW at 1.5 GHz), which sign-off adds to the Liberty power of each instance.

============================  ==========  ==========
Figure (mW)                   1.41 GHz    1.5 GHz
============================  ==========  ==========
``power_mw``                  269.0       285.9
``internal_power_mw``         156.5       166.6
``switching_power_mw``        4.3         4.6
``leakage_power_mw``          9.0         9.0
``clock_power_mw``            3.5         3.7
``sequential_power_mw``       6.7         7.1
``combinational_power_mw``    5.1         5.3
``macro_power_mw``            253.7       269.8
============================  ==========  ==========

``macro_power_mw`` holds the macros' Liberty power and their full-rate allowance, so the figures above do not add up to ``power_mw``.

=================================  ========  =====
Unit at 1.41 GHz                   mW        Share
=================================  ========  =====
Sample banks (``u_samples``)       143.08    53.2%
Macros' full-rate allowance        99.20     36.9%
Candidate crossbar                 6.03      2.2%
Shift table                        3.93      1.5%
Syndrome map                       3.92      1.5%
Clock tree buffers                 3.48      1.3%
Correlator                         3.04      1.1%
Ranking                            1.62      0.6%
Every other unit                   4.70      1.7%
=================================  ========  =====

===================  =====  =============  ============  ========  =====
Macro type           Count  Internal (mW)  Leakage (mW)  mW        Share
===================  =====  =============  ============  ========  =====
``fakeram_256x64``   37     140.40         4.77          145.19    54.0%
``fakeram_256x128``  8      4.32           1.03          5.37      2.0%
``fakeram7_128x64``  1      3.79           0.13          3.92      1.5%
===================  =====  =============  ============  ========  =====

The reading of the kit's SRAM Liberty holds. Each of the 36 sample banks, the shift table and the syndrome map drew 3.79 mW of internal power, which is the clock pin's 1.345 pJ on both edges of every 709 ps cycle, so they drew the same whether they were read, written or idle. The candidate banks drew 0.54 mW each, because ``u_xbar_gate`` stops them between reports. The logic and its clock tree drew 15.8 mW together. The 38 ungated macros were therefore 54% of the block's power, and the allowance was 37%, which no design change can move. The workload enables the 38 macros 53,253 times in its 139,180 cycles, 0.38 macros a cycle (``scripts/check_sram_gates.sh``), so a gate in front of each macro recovers nearly all of their internal power.

At 1.5 GHz every dynamic figure scales with the clock, and the allowance is 105.7 mW.

RTL change
----------

Commit 9e7a5d9 gives each ``sram_256x64`` and ``sram_128x64`` wrapper a clock gate (``sram_clock_gate``) whose enable is the wrapper's ``ce``, with ``scan_en`` as its test enable, so that scan shift clocks every macro as before. The candidate banks keep the crossbar's unit gate, which clocks them throughout a report and a reset. No other RTL changed, and the locked bench passes. The gate uses the kit's x5 cell. The x1 and x2 cells have the same drive, and on flow run 78 the x2 cell took 34 to 64 ps into the 33 fF of a macro pin and its wire at the fast corner.

The testbench check ``scripts/check_sram_gates.sh`` binds a watch to each of the 38 wrappers and fails a run when an enabled or scan cycle gives the macro no clock edge, when the gated clock rises away from the ``clk`` edge or while both ``ce`` and ``scan_en`` are low, or when fewer than 38 wrappers are watched. It failed on each of the three bad inputs in ``tests/cases/checks`` (writes not clocked, the syndrome map's enable a cycle late, a gate without its latch) and on 14 more tried by hand.

Runs
----

Synthesis of the gated RTL at the default effort gave 94,253 cells with the x2 gate and 95,009 with the x5 gate, where release 1.4's RTL gives 96,563.

Flow run 76 hung each gate, as release 1.4 hung a buffer, on the input net of the leaf buffer of the nearest register that launches into the macro, halfway between that register and the macro. Setup ended at +8.2 ps and hold at +5.8 ps, at sample bank 7's write enable, whose macro was clocked 56 ps after its register.

Flow runs 77 and 78 lifted each SRAM clock cell up the tree, a stage at a time, while the macro's clock arrived after the register's. The long stubs from the upper nets to the cells slowed every register below them. Run 77, unbounded, made the configuration registers 150 ps late and missed setup by 72.8 ps. Run 78, which took a stage only when its driver stood within 40 um, made them 61 ps late and missed by 34.8 ps, and 24 macros were still late. Its paths show why the gates were late. The x2 gate drove 33 fF with a slew of 102 to 125 ps, and the wire from the gate to the pin added 20 to 49 ps, because the macro's clock pin stands at the top corner of its left or right edge, not at the middle of the edge where the flow had placed the cells.

Flow run 79 placed each cell at the macro's clock pin, used the x5 gate, and took the nearest launching register within 20 um of the pin, else the nearest register of the clock. Setup ended at +0.9 ps and hold at +6.7 ps, with 86 tracks of global-route overflow in the correlator. The macros were clocked 0.9 to 70.1 ps after the register beside them (median 18.4 ps), and the worst six had no register within 91 to 97 um of their pins. Sign-off's ``power`` on run 79 gave 125.6 mW at 1.41 GHz and 133.3 mW at 1.5 GHz, within both goals.

Flow run 80 left the gates of macros with no register within 20 um on the tree, placed at the pin, for the tree builder to reach (27 of the 38), and repaired hold after global routing to 15 ps. The skew fell to 1.7 to 45.6 ps (median 14.6 ps). The repair stopped at 9.7 ps by its estimate, where rows were packed and padding cost setup, and the run ended with setup at -10.8 ps and hold at +9.5 ps.

The margin goes between the repair after global routing and the extracted layout. The repair after global routing left 10.0 ps by its estimate on run 79 and the extraction 6.7 ps, and run 72 had ended at 3.2 ps. Flow run 81 kept the margin at 10 ps and repaired hold again after detailed routing, on the extracted wires (``flow/route_hold.tcl``). It inserted 2,757 hold buffers, placed only those, rerouted their 5,456 nets and ended with hold at +12.1 ps. Setup missed by 9.2 ps on the configuration-to-correlator class, which release 1.4 met with 9.7 ps to spare.

The difference from release 1.4 in that class lay in synthesis, which had mapped the unchanged correlator and ranking smaller (29,764 and 23,591 cells against 30,115 and 24,721). Flow run 82 synthesized at high effort (91,372 cells, 16 ps short by the estimate, against 26 ps). Global-route overflow fell from 89 to 8 tracks, and setup ended at -3.4 ps on six correlator-to-ranking ends, where the capture registers were clocked 43 ps before the launching ones. Flow run 83 lets the repair on the routed layout mend the last setup misses too. By the routed extraction they missed by at most 3.2 ps, the repair weighed each fix against its area and made none, and the final extraction, after fill, gave setup +1.7 ps and hold +12.2 ps. A hold buffer of 24.5 ps stands on run 83's worst path.

Flow run 84 ran ``make final`` from a clean clone of commit bf35330, which holds run 83's flow, and its final DEF equals run 83's byte for byte. A sign-off timing run of the 1.5 GHz configuration on run 83 (``--only slack,electrical``) passed ``slack``, with setup +7.2 ps at SS and hold +12.0 ps at FF, 5.5 ps better and 0.2 ps worse than the flow. Its least margin was the removal of ``ring_rst_n`` in ``scan_shift``, +6.9 ps at FF, which the flow's timing had put at +8.0 ps. ``electrical`` failed:

.. code-block:: text

   FAIL  electrical   5 of 13 items passed, 845 s
           fail slew/func/SS: 11 pins over; worst hold34580/Y 0.4514 ns (at most 0.32), hold34746/Y 0.4261 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst hold34580/Y 24.02 fF (at most 23.04)

The eleven pins belong to buffers of the repair on the routed layout, which sized them before their wires existed. Flow run 85 legalizes those buffers, estimates their wires from the placement and repairs slew and capacitance on them before it reroutes (17 cells resized), and gives ``ring_rst_n`` a fourth delay buffer into its synchronizer (``flow/groute_prepare.tcl``). It ended with setup +6.3 ps, hold +12.2 ps at FF in both modes, the removal of ``ring_rst_n`` at +17.4 ps, 5 tracks of global-route overflow and no router violation. Run 85 is the layout of release 1.5.

=====  ===========  ==========  =====================  ====================  ======================================
Run    Setup (ps)   Hold (ps)   Overflow (tracks)      SRAM clock skew (ps)  Change
=====  ===========  ==========  =====================  ====================  ======================================
72     +9.7         +3.2        5                      up to +28             release 1.4
76     +8.2         +5.8        -                      up to +56             gates hung as the buffers were
77     -72.8        +9.2        12                     -42.0 to -0.4         cells lifted up the tree
78     -34.8        +8.0        15                     -26.5 to +86.0        lifted within 40 um
79     +0.9         +6.7        86                     +0.9 to +70.1         x5 gate at the pin
80     -10.8        +9.5        89                     +1.7 to +45.6         far gates on the tree, 15 ps after
                                                                             global routing
81     -9.2         +12.1       89                     +1.7 to +45.6         hold repair on the routed layout
82     -3.4         +12.2       8                      +2.4 to +38.2         synthesis at high effort
83     +1.7         +12.2       8                      +2.4 to +38.2         setup repair on the routed layout
85     +6.3         +12.2       5                      +2.4 to +38.2         slew repair on the routed layout, a
                                                                             fourth ``ring_rst_n`` buffer
=====  ===========  ==========  =====================  ====================  ======================================

The skew is the macro's clock arrival at the fast corner less that of the register beside it, by the flow's estimate after the tree, and for runs 72 and 76 on the worst hold path into a macro in the final timing.

Record on the released layout
-----------------------------

Sign-off recorded its figures on flow run 85 under both configurations, from two clean clones of a8f3b62 with run 85's results (record run 86, ``--only bench,size,placement,constrained,exceptions,slack,power,routing,goals,electrical,clocks,sdc --record``). Every check run passed, the three goals among them, and ``runs/signoff.csv`` holds the figures of the layout that is released (*Cooma-EEPP design review*, case 37).

============================  ================  ================
Figure                        1.41 GHz          1.5 GHz
============================  ================  ================
``power_mw``                  125.4 (269.0)     133.0 (285.9)
``internal_power_mw``         13.8              14.7
``switching_power_mw``        3.7               4.0
``leakage_power_mw``          8.6               8.6
``clock_power_mw``            3.0               3.2
``sequential_power_mw``       6.7               7.1
``combinational_power_mw``    4.7               4.9
``macro_power_mw``            110.9             117.8
Setup at SS                   +53.6 ps          +10.6 ps
Hold at FF                    +11.8 ps          +11.8 ps
Cells synthesized             91,326            the same layout
Cell area                     16,179 um2        the same layout
============================  ================  ================

The figures in parentheses are release 1.4's (run 75). The macros' full-rate allowance is 79% of the power at both grades. The sample banks drew 7.49 mW at 1.41 GHz, 4.64 mW of it the leakage of their macros, and the 38 gated macros 1.45 mW of internal power between them. The candidate banks, still clocked throughout every report, drew 4.32 mW of internal power.

``make sram-hold`` on run 85 with sign-off's fast-corner parasitics gave the least hold into the macros apart from the flops.

====================  ======  ===============  ==========  ===========  ==========
Macro type            Macros  Least hold (ps)  Skew, mean  Skew, least  Skew, most
====================  ======  ===============  ==========  ===========  ==========
``fakeram_256x128``   8       15.4             +4.5        +2.6         +11.2
``fakeram_256x64``    37      12.0             +3.4        -5.7         +15.2
``fakeram7_128x64``   1       21.8             +5.4        +5.4         +10.0
Flops                 -       11.8             -           -            -
====================  ======  ===============  ==========  ===========  ==========

The skew, in ps, is the macro's clock arrival less that of the register that launches into it. The mean and the least are taken over each macro's least hold path, and the most over the least hold path of every input pin. Release 1.4 had clocked candidate bank 6 28 ps after its address registers.

Not done
--------

The budgets are met by the RTL change, so the clock tree, Vt and sizing were not tuned for power. By the breakdown of run 79 at 1.41 GHz, a gate for each candidate bank could save at most its 4.3 mW of internal power, and the logic's leakage is about 3 mW. The allowance of 99.2 mW is 79% of the block's power.
