Cooma-EEPP integration notes
============================

The SoC holds two copies of ``cooma_eepp``, one for each actuator. Each copy is a hard block with an L-shaped outline. The top-right quarter of its bounding box is a notch that holds the decoder's input-buffer macros, and the decoder's two streams cross into the block at the notch's two inner edges. The behaviour at the ports is given in *Cooma-EEPP interface*, and the reasons for the floorplan in the Floorplan section of *Cooma-EEPP specification*.

The block has two speed grades on one layout, ``cooma_eepp`` at 1.41 GHz and ``cooma_eepp_1g5`` at 1.5 GHz (*Cooma-EEPP specification*, Clocks and modes). The hand-off views are written from that layout, the one that is released, and every view serves both grades except the stand-alone constraints, which come as one set for each grade.

The clock arrivals, the scan chains, the counts of timed registers and the comparison of the timing models below were measured by ``make handoff`` at commit d6b142e (hand-off run 100) on flow run 97, the layout of release 1.7, whose final DEF release run 99 rebuilt byte for byte. The other figures were measured on the routed layout of flow run 40, the layout of release 1.1, unless a figure names another run. The reports of ``make handoff`` give them again for any layout (see Views).

Placing the block
-----------------

The block is placed as one macro of class ``BLOCK``, with its origin at the lower-left corner of the bounding box. The L is described in the LEF abstract by an ``OVERLAP`` obstruction and by obstructions on every layer that cover the L and leave the notch free.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Bounding box                           393.12 x 244.08 um (95,953 um2)
Notch, above and right of              (196.56, 122.04) um, 196.56 x 122.04 um
L                                      71,965 um2, as two rectangles
Obstructions                           M1 to M9, ``Pad`` and the base layers, over the L
=====================================  ==========================================

Your placer sees the notch only if your technology LEF defines a layer of type ``OVERLAP``. The kit's technology LEF has that layer commented out. A reader without it warns (``ODB-0176`` in OpenROAD) and drops the ``OVERLAP`` shapes, so the abstract writes them last in the obstruction section, and the layer obstructions ahead of them are still read. The block keeps all of its own M4 and M5 metal at least 0.072 um inside the notch edges.

Pins
----

Every signal pin sits on the outline edge on one of the signal layers, except that the notch pins stand 0.072 um inside the notch edges. The decoder's input-buffer macros must be built from the notch pin table below, which the layout check compares with every placed pin.

=================================  ================  =====  ====  ==============================================
Edge                               Position          Layer  Pins  Ports
=================================  ================  =====  ====  ==============================================
Left                               x = 0             M4     76    ``det_*``
Bottom                             y = 0             M5     54    ``clk``, ``rst_n``, ``ring_*``, ``scan_*``
Notch, vertical inner edge         x = 196.56 um     M4     20    ``dec_in_*``
Notch, horizontal inner edge       y = 122.04 um     M5     35    ``dec_out_*``
=================================  ================  =====  ====  ==============================================

.. include:: notch_pins.rst

Power
-----

The block's supply pins are its M9 straps. They run vertically at a pitch of 16.2 um for each rail, 1.6 um wide, VDD and VSS side by side, with one more pair at the right edge of the upper arm (VSS centred at x = 191.48 um, VDD at 194.68 um). Each rail has 25 straps, and the straps right of the notch stop below it. Connect the SoC grid to every strap of each rail. Inside the block the grid runs from the M9 straps down through M8, M7, M6 and M5 to the M1 and M2 rails, and each SRAM macro is strapped on M5 across its M4 supply stripes.

The specification limits the static IR drop to 2.5% of the supply on each rail (15.75 mV at 0.63 V) for the block and the grid above together, because the drops of the two levels add. The block is measured from its M9 straps to the worst cell, with the workload's power and 2.0 mW for each 256x64, 3.0 mW for each 256x128 and 1.2 mW for the 128x64 macro. The specification gives the block at most 2.0% of that and leaves 0.5% (3.2 mV) to the level above.

======  ==================================  ==================================
Rail    Block at 1.41 GHz, run 99 (``ir``)  Block at 1.5 GHz, run 99 (``ir``)
======  ==================================  ==================================
VDD     0.50% (3.15 mV)                     0.53% (3.35 mV)
VSS     0.58% (3.67 mV)                     0.62% (3.89 mV)
======  ==================================  ==================================

The block keeps well within its share, and leaves the level above more than the 0.5% that the specification plans for it. The worst spot is sample bank 17 at (32.17, 66.29) on VDD and a repair buffer at (59.05, 90.72) on VSS. Release 1.4 dropped 1.43% and 1.47% at 1.41 GHz, when its 38 ungated SRAMs drew their clock power in every cycle, and release 1.0 (flow run 34) dropped 2.36% and 2.20%, so do not plan the SoC grid on its figures. The block's figures rest on the SRAM power that the specification states and are estimates.

The block's power on the sustained workload at the slow corner is given below for each grade (release run 99). The macros' power at full rate from the specification is counted in, 99.2 mW at 1.41 GHz and 105.7 mW at 1.5 GHz, and sign-off adds it to the Liberty power of each macro. The budget of the level above is 160 mW at 1.41 GHz and 170 mW at 1.5 GHz for each copy.

==============================  ==========  ==========
Figure (mW)                     1.41 GHz    1.5 GHz
==============================  ==========  ==========
Total                           125.8       133.4
Internal                        13.8        14.7
Switching                       3.7         3.9
Leakage                         9.1         9.1
Clock network                   2.8         3.0
Sequential cells                6.8         7.2
Combinational cells             5.2         5.4
Macros, full rate included      110.9       117.8
==============================  ==========  ==========

The component figures overlap, and the macros' figure holds their full-rate power, so they do not add up to the total. Release 1.4 drew 269.0 and 285.9 mW, because its sample banks, shift table and syndrome map were clocked in every cycle. The power is an estimate, since the macros' figures rest on the specification.

Clocks and resets
-----------------

The block has two clocks, each with its own tree and its own active-low reset.

=============  ==============  ========================  =====================================
Clock          Reset           Period                    Domain
=============  ==============  ========================  =====================================
``clk``        ``rst_n``       by grade in ``func``,     everything but the ring node
                               10 ns in ``scan_shift``
``ring_clk``   ``ring_rst_n``  10 ns                     ring node; asynchronous to ``clk``
=============  ==============  ========================  =====================================

In ``func`` the period of ``clk`` is 709 ps in ``cooma_eepp`` and 666 ps in ``cooma_eepp_1g5``.

Seven clock gates stop the units behind them between reports, and each of the 36 sample banks, the shift table and the syndrome map has a gate of its own that is open only in the cycles that enable it. The candidate banks stay behind the crossbar's gate. All of these gates sit inside the block, behind the ``clk`` pin, and the level above sees only that pin and the insertion delay in the timing models. ``scan_en`` forces every gate on. Each SRAM clock pin is driven by its own gate or buffer placed at the pin, so the SRAMs keep about the latency of the registers beside them. With sign-off's parasitics at the fast corner the SRAMs are clocked at most 20.3 ps after the registers that launch into them, 1.9 to 8.4 ps on average for each macro type (release run 99, ``make sram-hold``).

A reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. The logic behind each synchronizer resets on a clock edge, and the clock gates stay open during a ``clk`` reset, so keep both clocks running while a reset is asserted.

Power the block up in this order:

1. Bring up the supply with ``rst_n`` and ``ring_rst_n`` low.
2. Start ``clk`` and ``ring_clk``.
3. Release ``ring_rst_n``, and release ``rst_n`` with it or later. The ``clk`` side asks the ring for its configuration after its reset, and the ring side can answer only once it is out of reset.
4. Write the whole configuration over the ring. ``det_ready`` rises two ``clk`` cycles after ``rst_n`` is released, and ``dec_in_ready`` rises once the configuration is in use.

A reset of one domain alone is allowed at any time. Its effect at the ports is given in the Resets section of *Cooma-EEPP interface*.

Timing
------

Port budgets
~~~~~~~~~~~~

Every output is driven by a flip-flop beside its pin, and every input but ``dec_in_valid`` and ``dec_out_ready`` goes straight into one. Those two also reach the enable logic of the registers behind them in the same cycle, within their budget. The budgets count from the mean arrival of the block's clock at its port registers, so the SoC must meet them against that arrival and not against the block's clock pin.

=====================================  ============  ===========  ============  =============
Ports                                  Clock         Input delay  Output delay  Mode
=====================================  ============  ===========  ============  =============
``det_*``                              ``clk``       320 ps       320 ps        ``func``
``dec_in_*``, ``dec_out_*``            ``clk``       250 ps       250 ps        ``func``
``ring_in``, ``ring_out``              ``ring_clk``  4.5 ns       4.5 ns        both
``scan_in``, ``scan_out``              the chain's   4.5 ns       4.5 ns        both
``ring_rst_n``                         ``ring_clk``  4.5 ns                     ``scan_shift``
every other port                       ``clk``       4.5 ns       4.5 ns        ``scan_shift``
=====================================  ============  ===========  ============  =============

Each minimum delay is 0. Chains 0 to 14 run on ``clk`` and chain 15 on ``ring_clk``. In ``func`` the reset inputs carry no input delay. Their assertion must reach the block within one cycle of their own clock, and their hold is not checked. In ``func`` setup from ``scan_in`` is not timed, and ``scan_out`` is left untimed.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The hand-off SDC files give the same constraints as the block's own, with every port delay written as a plain number against the clock port and the grade's period written as a number. They need nothing beyond the kit's libraries and the netlist, and read no environment variable. Take the set of your grade:

==================  ===================  ====================================  ==================================
Grade               ``clk`` in ``func``  Constraint files                      Sign-off configuration
==================  ===================  ====================================  ==================================
``cooma_eepp``      1.41 GHz, 709 ps     ``cooma_eepp_MODE_CORNER.sdc``        ``signoff/cooma_eepp.toml``
``cooma_eepp_1g5``  1.5 GHz, 666 ps      ``cooma_eepp_1g5_MODE_CORNER.sdc``    ``signoff/cooma_eepp_1g5.toml``
==================  ===================  ====================================  ==================================

``MODE`` is ``func`` or ``scan_shift`` and ``CORNER`` is ``slow`` or ``fast``. Each set is named after the sign-off configuration of its grade, so the files of the 1.41 GHz grade keep the names that earlier releases gave them. The two sets differ only in the period. It sets ``clk`` in ``func``, and in both modes it bounds the crossings between the two clocks and, in ``func``, the assertion of ``rst_n`` to one cycle. The port delays are the same in both sets, because the budgets are the same absolute delays and the clock arrivals do not depend on the period. The first lines of each file name its grade and corner.

Each port delay is the budget plus the clock's mean arrival at the port registers for an input, and the budget less that arrival for an output. The arrival is measured on the routed layout, midway between the early and the late arrival, with the derates of the constraints.

======  ============  =======================
Corner  Clock         Arrival assumed
======  ============  =======================
slow    ``clk``       277.9 ps
        ``ring_clk``  174.6 ps
fast    ``clk``       166.4 ps
        ``ring_clk``  109.0 ps
======  ============  =======================

The arrivals are the same in both modes and both grades. They are written at the head of each file and in ``latency_GRADE_MODE_CORNER.txt`` in the reports. For example, the detector inputs of ``cooma_eepp_func_slow.sdc`` and of ``cooma_eepp_1g5_func_slow.sdc`` carry ``-max`` 597.9 ps, which is 320 ps plus 277.9 ps. Use the file of the corner that you time, because a plain number holds for one corner only.

The block's own constraints count from the clock arrival at one reference register near the mean, as the timer sees it in each check, and not from the midway arrival. On flow run 40 the block's own checks were up to 24.7 ps stricter than these files on input paths and up to 24.7 ps looser on output paths.

In ``scan_shift`` the files hold ``scan_mode`` at 1, which bypasses the two reset synchronizers, and leave ``scan_en`` free. The block's own constraints hold ``scan_en`` at 1 as well, but the kit's clock gate passes only the falling edge of ``clk`` while its test enable (``SE``) is held at 1, and the registers behind the seven unit gates and the 38 SRAMs behind their own gates would then have no rising clock arrival. ``scan_en`` is therefore timed as an input on ``clk`` at its budget of 4.5 ns, into the test enables of the clock gates and the scan enables of the ``clk`` registers. The files name no instance, pin or net, so they fit any netlist of the block, including one changed by an ECO.

``scan_en`` also reaches the scan enables of the ``ring_clk`` registers. The files cut these paths with ``set_false_path -from [get_ports scan_en] -to [get_clocks {ring_clk}]``, because ``scan_en`` stays at 1 throughout the mode and has a budget on ``clk`` only. Timed against the bound of one ``clk`` cycle between the two clocks they would fail in either grade, since the budget of ``scan_en`` alone is 4.5 ns. They were not timed in earlier releases either, because ``scan_en`` was held there.

``make handoff`` gave these counts with the files of each grade, the same in both grades. The ``clk`` registers include the spare flops, which are clocked like the rest.

==============  ======  ===================  ===========  ==============  ====================  ======================
Mode            Corner  ``clk`` registers    SRAM macros  ``ring_clk``    Setup at each clock   Hold to a scan input
                        with a rising clock  clocked      registers       gate's ``SE``         behind each gate
==============  ======  ===================  ===========  ==============  ====================  ======================
``func``        slow    16,395 of 16,395     46 of 46     758 of 758      not required          not required
``func``        fast    16,395 of 16,395     46 of 46     758 of 758      not required          not required
``scan_shift``  slow    16,395 of 16,395     46 of 46     758 of 758      7 of 7, +4,476.5 ps   7 of 7, +30.8 ps
                                                                          or more               or more
``scan_shift``  fast    16,395 of 16,395     46 of 46     758 of 758      7 of 7, +4,894.7 ps   7 of 7, +14.7 ps
                                                                          or more               or more
==============  ======  ===================  ===========  ==============  ====================  ======================

The read-back also holds each file to its grade. It reads the file with ``CLK_PERIOD_PS`` unset, refuses a line that reads the environment or another file, and requires the grade's period on ``clk`` in ``func`` and on both crossings between the clocks, as the timer holds them (``timer_GRADE_MODE_CORNER.sdc`` in the reports).

The arrivals above are taken over the 347 port registers, gated ones included. On release 1.2's layout (hand-off run 48), timed with these files in OpenROAD on the hand-off netlist and SPEF, ``scan_shift`` had the same worst slack as with the files of release 1.1, +397.8 ps for setup at the slow corner and +8.9 ps for hold at the fast one, and the worst hold from ``scan_en`` was +22.1 ps at the fast corner, into the scan enable of a sample read register.

Do not use the ``scan_shift`` files of earlier releases. Those of release 1.0 hold ``scan_en`` on its port, and in them 14,003 registers and 8 SRAM macros have no rising clock arrival. Those of release 1.1 hold it on 577 named pins of its buffer tree and fit only the netlist of flow run 40, not that of release 1.2's ECO.

Timing models
~~~~~~~~~~~~~

``cooma_eepp_slow.lib`` and ``cooma_eepp_fast.lib`` model the functional mode at the slow and the fast corner, for both grades. Each holds setup and hold arcs from the inputs to their clock, clock-to-output arcs, the insertion delay of both clocks, and the paths from ``rst_n`` and ``ring_rst_n`` that force the handshake outputs low. The models were written without a driving cell on the inputs, so the table index is the slew that your driver gives, and they were written with the block's own derates in the session. Apply your own derates to the block as to any cell, because the clock-to-output arcs come out without them.

One model for each corner serves both grades, because its arcs are delays and checks against the clock pins and hold no period. Time it with the stand-alone ``func`` constraints of your grade. In a check outside ``make handoff`` on the layout named above, each corner's model written with ``CLK_PERIOD_PS`` at 709 equalled the one written at 666 byte for byte, and so did the LEF abstract. ``make handoff`` compares the models with the flat layout under the constraints of each grade (``compare_GRADE_CORNER.txt``). In the run named above the ten port paths came within 9.7 ps of the flat layout at the slow corner and 6.8 ps at the fast one, in both grades alike. The shorter period moves the setup slack of the model and of the flat layout by the same 43 ps on the ``clk`` ports and leaves hold as it is. The largest error, 9.7 ps on setup at ``det_valid`` at the slow corner, makes the model the stricter. The largest optimistic error was 8.9 ps, on hold from ``det_valid`` at the slow corner.

Inside the block, hold at the fast corner is least at a register's scan input in the correlator, +11.9 ps at sign-off in both modes (release run 99). The least hold at an SRAM input is +13.8 ps, where the SRAM asks 50 ps of hold from its typical-only view. The models hold no such inner path. No run of this project has timed the block flat inside a level above, so time it flat with its netlist and SPEF at the fast corner before you close the level above, and keep the block's own margin of about 10 ps for that.

The models leave out exceptions that name ``-to`` or ``-through``. ``scan_out`` therefore has clock-to-output arcs in the models, and you should leave it untimed in ``func`` as the block does. ``scan_en`` and ``scan_mode`` are held by case analysis in ``func`` and have no arcs. No model is written for ``scan_shift``. Time the scan ports at the level above with the stand-alone constraints of that mode on the netlist and SPEF.

Configuration ring
------------------

The two copies sit on one 8-bit ring on ``ring_clk``. Connect the controller's output to the first copy's ``ring_in``, its ``ring_out`` to the second copy's ``ring_in``, and the second copy's ``ring_out`` back to the controller. A frame with hop count 0 is taken by the first copy and a frame with hop count 1 by the second. Each copy adds two ``ring_clk`` cycles to the loop.

Scan
----

In ``scan_shift`` hold ``scan_mode`` and ``scan_en`` at 1 and run both clocks at 100 MHz. The clock gates are then forced on and the resets follow their pins. Each chain runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain crosses between the clocks.

=========  ============  ================  =======================
Chains     Clock         Flops             Inverts
=========  ============  ================  =======================
0 to 14    ``clk``       1,088 to 1,097    on chains of odd length
15         ``ring_clk``  756               no
=========  ============  ================  =======================

The kit's scan flop has only an inverted output, so each stage inverts the shifted data, and a chain of odd length inverts it at ``scan_out``. The lengths and inversions of the hand-off netlist are in ``cooma_eepp_scan_chains.txt`` (chain, length, clock as 0 for ``clk`` and 1 for ``ring_clk``, and 1 where the chain inverts). The two reset synchronizers' flops have an asynchronous reset and no scan twin, so they are not in the chains.

Views
-----

Build the views from the last routed layout with:

.. code-block:: text

   make handoff

It writes them to ``build/handoff/`` and its reports and logs to ``build/reports/handoff/``. Each view is read back before the command ends, and a view that does not read back stops it. Most of its time goes to the sixteen sessions that write and read back the constraints, one for each file. In the run named above it took 28 minutes after ``make final``, with four threads in each session.

====================================  ===========================================================================
View                                  Contents and read-back
====================================  ===========================================================================
``cooma_eepp.gds``                    layout, with the SRAM macros as references to the kit's cells; its one top
                                      cell must fit the abstract and hold nothing in the notch
``cooma_eepp.lef``                    abstract with the L, the signal pins and the M9 supply straps; every pin
                                      must match a netlist port and lie on the outline edge on M1 to M7, both
                                      supplies only on M9, and every obstruction inside the L; the file must
                                      equal release 1.3's abstract byte for byte
``cooma_eepp_slow.lib``,              timing models of both grades, each written in a session of its own; the
``cooma_eepp_fast.lib``               pins must match the netlist's ports, and every port that switches in
                                      ``func`` needs an arc
``cooma_eepp.v``                      final netlist with the scan chains stitched; it must link on the kit
``cooma_eepp_scan_chains.txt``        chain lengths, clocks and inversions traced in the netlist
``cooma_eepp.spef``                   parasitics of the one RC set that ASAP7 has; every net with a load must be
                                      annotated
``cooma_eepp_MODE_CORNER.sdc``,       stand-alone constraints of ``func`` and ``scan_shift`` at ``slow`` and
``cooma_eepp_1g5_MODE_CORNER.sdc``    ``fast``, one set for each grade; each must read with no message on the
                                      netlist in a fresh session without ``CLK_PERIOD_PS``, name no instance,
                                      pin or net, read no environment variable or other file, carry its grade's
                                      period, and give every register a rising clock arrival, and in
                                      ``scan_shift`` a setup path must reach the test enable of each clock gate
                                      and a hold path the scan input of a flop behind it
====================================  ===========================================================================

The read-back writes what it found to the reports: ``lef_readback.txt`` gives the outline, the pins on each edge and layer and the supply straps, ``model_arcs_GRADE_CORNER.txt`` the arcs at each port, ``clocked_GRADE_MODE_CORNER.txt`` the registers and SRAM macros of each clock with and without a rising clock arrival, and ``compare_GRADE_CORNER.txt`` the slack of a few port paths in the model against the flat layout, where ``GRADE`` is ``cooma_eepp`` or ``cooma_eepp_1g5``.
