Hand-off views
==============

The hand-off views were built from the routed layout of flow run 19, made by the flow of commit 6035500. The final GDS, DEF, netlist, SPEF, database and constraints of that run were copied into a build folder of their own, and the views were built there without touching the flow:

.. code-block:: text

   make BUILD=handoff-dev -o handoff-dev/stamps/final.done handoff

``make -n`` showed no flow stage before the hand-off commands. The run took 24 minutes on four threads, beside two other layout runs, and ended with every read-back passing. The sections below up to the last one describe that run. The last section gives the views of flow run 34, the layout that was signed off.

LEF abstract
------------

The place-and-route tool's abstract writer covered the whole bounding box with one obstruction on each of 20 layers and wrote no ``OVERLAP`` shape, so the notch did not show. The abstract script now takes the outline from the layout, splits it into rectangles, puts them in place of every full-box obstruction and adds them as an ``OVERLAP`` shape.

The first version put the ``OVERLAP`` shape first in the obstruction section. OpenROAD, reading it on the kit's technology LEF, which has no ``OVERLAP`` layer, warned and then dropped the whole rest of the section:

.. code-block:: text

   [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced
   obs 0 pins 187

With the ``OVERLAP`` shape written last, the same reader keeps the layer obstructions.

=================================  ================  =================  =================
Abstract                           Obstruction       Boxes read back    Notch
=================================  ================  =================  =================
Writer alone                       20 full boxes     20                 covered
``OVERLAP`` first                  40 and the L      0                  open, no blockage
``OVERLAP`` last (hand-off)        40 and the L      40                 open
=================================  ================  =================  =================

The read-back of the hand-off abstract gave:

.. code-block:: text

   size 414.720 x 257.040 um, outline 79949.7 um2 in 2 rectangles, box 106599.6 um2
   pins facing S y=0.0 M5                 54
   pins facing E x=207.36 M4              20
   pins facing N y=128.52 M5              35
   pins facing W x=0.0 M4                 76
   supply VDD POWER on M9, 26 straps, pitch 16.20 um
   supply VSS GROUND on M9, 26 straps, pitch 16.20 um

The GDS read-back found one top cell, ``cooma_eepp``, with its extent equal to the abstract's size and no instance or shape of the top cell inside the notch.

Stand-alone constraints
-----------------------

The block's constraints of both modes source the sign-off tool's Tcl to place the port delays against the mean clock arrival. A new script reads them on the final netlist and SPEF, measures each clock's arrival at its port registers midway between early and late, and writes every port delay as a plain number against the clock port. It writes one file for each mode and corner. The port registers are those whose ``D`` or ``SI`` is reached from a data input, and those that launch an output. Inputs that also reach a reset, a clock-gate enable or an output (the two resets and ``scan_mode``) are left out.

==============  ======  ============  ==============  ============  =============
Mode            Corner  Clock         Port registers  Mean arrival  All registers
==============  ======  ============  ==============  ============  =============
``func``        slow    ``clk``       330             277.1 ps      281.1 ps
``func``        slow    ``ring_clk``  18              151.5 ps      152.4 ps
``func``        fast    ``clk``       330             167.4 ps      170.5 ps
``func``        fast    ``ring_clk``  18              97.0 ps       98.6 ps
``scan_shift``  slow    ``clk``       108             278.1 ps      280.7 ps
``scan_shift``  fast    ``clk``       108             169.5 ps      170.2 ps
==============  ======  ============  ==============  ============  =============

The ``ring_clk`` figures of ``scan_shift`` equal those of ``func``. In ``scan_shift`` only 2,273 of the 16,284 ``clk`` registers had a rising clock arrival. With the clock gates' test enable held at 1, OpenSTA passes only the falling edge of ``clk`` through the kit's clock gate cell:

.. code-block:: text

   == u_lane_gate.u_cell/CLK
   (clk ^) r 51.63:61.48 f ---:---
   == u_lane_gate.u_cell/GCLK
   (clk v) r ---:--- f 5071.91:5085.33
   14011 registers on clk have no clock arrival in scan_shift

The script left those registers out and said how many. Release 1.1 times them, as the last section describes.

Each of the four files was read in a fresh OpenROAD session on the final netlist, with every message caught, and all four read with none. The same sessions read the SPEF. 341 drivers have no parasitics, all of them outputs that drive no pin (a full adder's unused ``CON`` and ``SN``), and every net with a load is annotated.

Timing models against the layout
--------------------------------

Each corner's model was wrapped in a top with the block's ports and timed with that corner's stand-alone ``func`` file. The same file was timed on the flat netlist with its SPEF. The table also gives the slack of the same ports under the block's own ``func`` constraints, as sign-off reads them. All figures are in ps, and the difference is the model's slack less the flat slack.

===================  =====  =========  ==========  ===========  =====  =========  ==========  ===========  ====
Port                 Check  Own, slow  Flat, slow  Model, slow  Diff   Own, fast  Flat, fast  Model, fast  Diff
===================  =====  =========  ==========  ===========  =====  =========  ==========  ===========  ====
``det_data[0]``      setup  170.5      195.6       195.6        0.0    262.8      278.1       278.2        0.1
``det_data[0]``      hold   65.2       82.5        82.4         -0.1   21.3       30.6        30.5         -0.1
``dec_in_data[0]``   setup  248.5      273.6       273.5        -0.1   331.2      346.6       346.6        0.0
``dec_in_data[0]``   hold   46.2       63.4        63.5         0.0    19.2       28.5        28.5         0.0
``dec_out_ready``    setup  66.1       91.2        88.1         -3.0   225.7      241.1       236.4        -4.7
``dec_out_ready``    hold   50.4       67.7        70.0         2.3    24.2       33.5        35.8         2.3
``ring_in[0]``       setup  5304.0     5316.9      5309.4       -7.5   5374.0     5382.9      5377.9       -5.0
``ring_in[0]``       hold   71.3       82.3        89.4         7.1    40.2       45.8        51.0         5.2
``det_ready``        setup  85.6       72.5        69.1         -3.4   216.1      201.2       198.8        -2.4
``det_ready``        hold   205.9      188.7       177.4        -11.3  111.0      101.7       97.0         -4.7
``dec_out_data[0]``  setup  240.9      215.8       215.3        -0.6   339.2      323.8       323.4        -0.4
``dec_out_valid``    setup  86.8       78.8        75.6         -3.2   242.4      230.3       229.2        -1.1
``ring_out[0]``      setup  4979.3     4966.4      4960.7       -5.7   5214.2     5205.4      5202.5       -2.9
===================  =====  =========  ==========  ===========  =====  =========  ==========  ===========  ====

``det_valid``, ``dec_in_ready`` and the remaining hold checks of the outputs were also compared and lie within the same bounds (``compare_slow.txt`` and ``compare_fast.txt`` in the reports). The models follow the flat layout within 11.3 ps. Most of their errors are on the safe side, and the largest optimistic one is 7.1 ps on hold from ``ring_in[0]`` at the slow corner, where the slack is 82 ps.

A first comparison set the derate of the model's instance to 1.0, on the view that the models carried the block's derates. The outputs then came out 24 ps to 28 ps optimistic in setup (``dec_out_valid`` 107.2 ps against 78.8 ps at the slow corner), and the inputs did not move. With the constraints' derates applied to the model as to any cell, the outputs agree as above. The clock-to-output arcs are therefore written without the session's derates, and *Cooma-EEPP integration notes* says so.

The plain files depart from the block's own constraints by up to 25 ps on input checks and 17 ps on output checks. The own constraints count from the arrival at one reference register as the timer sees it in each check, and the plain files from the midway arrival over the port registers.

Checks on bad inputs
--------------------

Each read-back was run once on a broken view and failed:

==========================================  ======================================================================
Input                                       Result
==========================================  ======================================================================
SDC with ``det_valid`` misspelled           ``did not read cleanly: [WARNING STA-0366] port 'det_vaild' not found.``
The writer's own abstract                   ``has no OVERLAP obstruction``
Full-box obstructions with the L added      ``obstruction on LVTN leaves the outline`` and 19 more layers
Model with ``det_valid``'s arcs removed     ``model arcs: det_valid has no arc``
GDS against an outline of the lower arm     ``FAIL: 57906 instances or shapes inside the notch``
Release 1.0 ``scan_shift`` files            ``14003 of 16238 registers on clk have no rising clock arrival``
==========================================  ======================================================================

Not checked
-----------

The views were read back with OpenROAD and KLayout only. No other LEF reader or placer was tried with the ``OVERLAP`` shape, and the GDS was not run through DRC or LVS here (sign-off did so on the same layout). No model is written for ``scan_shift``. The comparison covers ten ports, not every port. The figures rest on the kit's typical-only SRAM views and are estimates where a path meets an SRAM.

Flow run 34
-----------

``make handoff`` ran on the routed layout of flow run 34 in the working build, on four threads, beside the release sign-off run. Its LEF read-back first failed on every notch pin:

.. code-block:: text

   Error: handoff_lef.tcl, 178 LEF read-back: pin dec_in_data[0] is not on the outline edge; ...

The notch pins of this layout stand 0.072 um inside the notch edges, because the router marks a pin nearer to the notch, and the abstract's obstructions covered the strip between each pin and the edge. The decoder's wires could not have reached the pins. The abstract script now measures how far the notch pins stand inside the notch and leaves that strip open on M4 and M5, and the read-back accepts a pin whose side reaches the outside through an open strip of at most 0.1 um on its layer. The abstract step and the LEF and GDS read-backs were run again, and the other views of the first attempt stand.

.. code-block:: text

   size 393.120 x 244.080 um, outline 71964.5 um2 in 2 rectangles, box 95952.7 um2
   pins facing S y=0.0 M5                 54
   pins facing E x=196.488 0.072 um in M4   20
   pins facing N y=121.968 0.072 um in M5   35
   pins facing W x=0.0 M4                 76
   supply VDD POWER on M9, 24 straps, pitch 16.20 um
   supply VSS GROUND on M9, 24 straps, pitch 16.20 um
   LEF read-back PASS

==============  ======  ============  ==============  ============  =============
Mode            Corner  Clock         Port registers  Mean arrival  All registers
==============  ======  ============  ==============  ============  =============
``func``        slow    ``clk``       329             268.6 ps      269.8 ps
``func``        slow    ``ring_clk``  18              154.0 ps      153.6 ps
``func``        fast    ``clk``       329             164.4 ps      165.1 ps
``func``        fast    ``ring_clk``  18              97.7 ps       97.1 ps
``scan_shift``  slow    ``clk``       106             270.6 ps      270.8 ps
``scan_shift``  fast    ``clk``       106             164.5 ps      164.9 ps
==============  ======  ============  ==============  ============  =============

The models follow the flat layout within 9.4 ps on the ten ports at both corners. The largest optimistic error is 3.6 ps, on hold from ``det_valid`` at the slow corner. The block's own constraints are up to 22.4 ps stricter than the plain files on input checks and up to 22.4 ps looser on output checks. The four plain files read with no message. The chains are 1,082 or 1,083 flops on ``clk`` and 754 on ``ring_clk``, as on run 19.

Scan shift constraints of release 1.1
-------------------------------------

In the ``scan_shift`` files of release 1.0 the registers behind the seven clock gates had no rising clock, because the files held ``scan_en`` at 1 on its port and ``scan_en`` drives the gates' test enables. An integrator timing the block with those files and the kit's Liberty did not time 14,003 registers and 8 SRAM macros, and the paths from ``dec_out_ready`` and to ``dec_out_data[0]`` had infinite slack. Sign-off times the block's own constraints in its own way, and its ``scan_shift`` hold check at SS in the release 1.1 run ends at a register behind ``u_sched_gate``, with the gate passing the rising edge:

.. code-block:: text

   hold/scan_shift/SS  pass  0.016562 ns (at least 0), g_lane[0].u_lane.res_pos[30]$_DFF_P_/QN
                             to u_scheduler.u_best.held_even[22]$_DFFE_PP_/SI
        1    1.2129    0.0193    0.0267    0.1702 ^ u_sched_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)

The writer now holds ``scan_en`` on its buffer tree short of the gates' test enables, so the gates' ``SE`` pins are timed as clock gating checks, and it takes the clock arrivals over every port register. The read-back counts, for each clock, the registers and SRAM macros with a rising arrival, fails if any has none, and needs a hold path to the scan input of a flop behind each gate.

On the release 1.0 files (netlist and SPEF of flow run 34) the new read-back failed at both corners:

.. code-block:: text

   clock      kind          count   rising     none
   clk        registers     16238     2235    14003
   clk        macros           46       38        8
   ring_clk   registers       756      756        0
   u_build_gate.u_cell: no hold path to u_builder.wr_data[81]$_DFFE_PP_/SI

Files written from the same netlist and SPEF by the new writer passed at both corners, with 16,238 of 16,238 ``clk`` registers clocked, and the ``func`` files came out equal byte for byte to those of release 1.0.

``make handoff`` from a clean checkout of commit 3967f8a (flow run 44, the layout of flow run 40) wrote and read back every view in 26 minutes. The writer held ``scan_en`` on 577 pins (539 at 1, 38 behind inverters at 0) at both corners.

==============  ======  ===================  =============  ==============  ==========================
Mode            Corner  ``clk`` registers    SRAM macros    ``ring_clk``    Hold to a scan input
                        with a rising clock  clocked        registers       behind each gate
==============  ======  ===================  =============  ==============  ==========================
``func``        slow    16,238 of 16,238     46 of 46       756 of 756      not required
``func``        fast    16,238 of 16,238     46 of 46       756 of 756      not required
``scan_shift``  slow    16,238 of 16,238     46 of 46       756 of 756      7 of 7, +35.1 to +77.6 ps
``scan_shift``  fast    16,238 of 16,238     46 of 46       756 of 756      7 of 7, +12.3 to +35.7 ps
==============  ======  ===================  =============  ==============  ==========================

The mean ``clk`` arrival at the 329 port registers is 269.9 ps at the slow corner and 161.7 ps at the fast one in both modes, and that of ``ring_clk`` at its 18 port registers 157.9 ps and 98.3 ps. The models follow the flat layout within 12.5 ps on the ten ports. The largest optimistic error is 5.8 ps, on hold from ``det_valid`` at the slow corner. The LEF abstract carries 25 M9 straps on each rail. The held pins are named from the netlist, so the files fit only the netlist they were written with. No timer other than OpenROAD read them.
