Clock tree and routing
======================

The layout now runs through detailed routing, fill, extraction and the GDS. Three changes decided the result: where the SRAM clock pins hang, the notch's obstruction on the pin layers, and the removal check of the resets in ``scan_shift``.

First route
-----------

The global route of the last snapshot was routed in detail with the flow's defaults. The router finished in 25 seconds but left 110 violations, every one between a notch-edge pin and the notch: 35 end-of-line spacing and 35 shorts on M5, 20 and 20 on M4. The router's own lines stand in the tool notes (``tools/logs/router_notch.txt``).

The floorplan leaves an obstruction over the notch on every layer, and the decoder pins stand flush with it. With the obstruction removed on M4 and M5 before detailed routing, the same database routed with no violation by the router's count, and no wire of the DEF has an end inside the notch. Sign-off's router check then failed that layout on 13 wires that run within the spacing of the notch edge, because it reads the L outline as an obstruction too:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 1883 s
         fail rules/Metal_Spacing/M4: 9 ... dec_out_data[27] and obstruction ... at 309.067 128.496 um
         fail rules/Metal_Spacing/M5: 4 ... at 326.028 128.502 um

It did not flag the notch-edge pins themselves. The obstruction now stays during detailed routing, and the router's 110 markers at the pins stand in the pending list.

The extracted timing of that first route met setup and hold in ``func`` (11.5 ps setup at the slow corner, 6.6 ps hold at the fast one). In ``scan_shift`` the removal check of ``rst_n`` at the synchronizer flops missed by 6.5 ps:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_main_reset.first_stage$_DFF_PN0_ (removal check against rising-edge clock clk)
        223.3   data arrival time
        229.8   data required time
         -6.5   slack (VIOLATED)

The functional constraints drop hold on the raw resets, so no repair sees this path. Two buffers now stand in front of each synchronizer's reset pins, put in before global routing and kept from later repairs.

SRAM clocks on the register tree
--------------------------------

The flow's tree put the SRAMs on a macro tree of their own. Its latency ran from 252 to 344 ps, with 92 ps of skew. With every SRAM clock pin taken off before the tree and hung afterwards on the leaf of the nearest register of its clock, the tree's skew fell to 12.5 ps and its worst register slew to 33 ps. The sample read then lost the early macro clock that it had been living on. After the repair step the clock tree stage ended at:

.. code-block:: text

   final | 4248 | 38431 | 1419 | 0 | 55 | -0.4% | -203.721 | -39908.7 | 883 | u_samples.smp_rd_data\[6\]$_DFF_P_/D

Hanging the sample banks one to four buffers higher up the same tree made it worse (-546 to -1,640 ps before repair), because the upper nets are long and slow. The run was stopped there. The candidate banks, the syndrome map and the shift table now hang on the register tree, as the crossbar's five-cycle read needs. The 36 sample banks stay on the builder's macro tree.

Power grid
----------

The flow's static drop analysis of that layout, with its own activity estimate of 0.49 W at the slow corner (about 5 W/mm2 over the spine), read 46% on ``VDD``. The worst cells were in the correlator, in the left arm's spine. The grid was rebuilt on the routed database at other pitches and analysed again:

==========================================  ==========
Strap pitch                                 VDD drop
==========================================  ==========
M5, M6 10.8 um; M7 to M9 32.4 um            45.8%
M5 5.4 um                                   34.2%
M5, M6 5.4 um                               24.9%
M7 to M9 16.2 um                            26.0%
M5, M6 5.4 um; M7 to M9 16.2 um             12.3%
M5, M6 5.4 um; M7 to M9 10.8 um             10.2%
==========================================  ==========

The grid now has M5 and M6 straps at 5.4 um and M7 to M9 straps at 16.2 um, and the layout was made again from the floorplan.

Clock root
----------

The root buffer that the flow puts at the spine's centre was left unfixed at first. The repairs moved it to (90.5, 122.3) um, where it drove five buffers, and the tree builder's own root stood near the pins. It is now legalized where it is put, fixed and kept from the repairs, and stands at (203.5, 124.2) um, fed by one buffer at the ``clk`` pin. The tree's latency fell by about 20 ps.

Routed result
-------------

============================  ===========  ============  ===========  ===========
Figure                        First route  Clock tree    Grid         Clock root
                                           change        change       fixed
============================  ===========  ============  ===========  ===========
router violations             110          0             0            0
setup WNS, func, slow         11.5 ps      14.0 ps       11.0 ps      9.7 ps
setup WNS, func, fast         201.4 ps     191.4 ps      197.3 ps     186.9 ps
hold WNS, func, slow          17.4 ps      14.1 ps       21.4 ps      12.2 ps
hold WNS, func, fast          6.6 ps       8.0 ps        8.6 ps       5.5 ps
hold WNS, scan_shift, fast    -6.5 ps      8.0 ps        8.6 ps       5.5 ps
setup WNS, scan_shift, slow   460.3 ps     434.5 ps      443.4 ps     420.9 ps
global route overflow         654 tracks   735 tracks    732 tracks   525 tracks
wire length                   1.18 m       1.19 m        1.19 m       1.19 m
SLVT share                                 16.3%         17.5%        18.0%
VDD drop, flow's estimate     44.2%        49.1%         12.2%        12.0%
============================  ===========  ============  ===========  ===========

The last three columns were routed with the notch obstruction removed on M4 and M5. The final layout keeps it and is otherwise the same as the last column, with the same slack and the router's 110 markers at the notch-edge pins.

Overflow counts tracks over the adjusted capacity of gcell edges; no edge was short of real tracks. The slack figures are the flow's own, from extracted parasitics read for each corner and the committed constraints of each mode. They rest on the SRAMs' typical-only Liberty with a 10% derate, so they are estimates. The tree builder's skew (81 ps in the last run) still counts the sample banks on their macro tree. The whole flow from the floorplan to the GDS took about 4 minutes on 8 threads.

The project's checks passed on the final DEF and netlist: the SLVT share, the floorplan and scan targets, the notch pin order, and five register stages on all 32 lane and bank pairs.

Sign-off on the grid change
---------------------------

The layout sign-off checks ran on the layout of the grid change (``build/signoff/layout``). Placement, structure, grid, macros, crossings, electrical and slack passed, and routing failed on the 13 wires at the notch edge described above. Its slack was within 5 ps of the flow's own:

==========  ======  =============  ============
Mode        Corner  Setup WNS      Hold WNS
==========  ======  =============  ============
func        SS      15.5 ps        20.9 ps
func        FF      197.2 ps       8.7 ps
scan_shift  SS      483.4 ps       20.9 ps
scan_shift  FF      592.7 ps       8.7 ps
==========  ======  =============  ============

Not settled
-----------

The 12% drop still exceeds the limit of 2.5%, but it rests on the flow's activity estimate, not on the workload, and the sign-off power and drop checks were not run. The final layout, with the notch obstruction kept, was not checked by sign-off again. No scan shift simulation or equivalence check was run on the routed netlist. ``scan_en`` has a buffer tree of its own from the placement repair, but it is 15 buffers deep (625 buffers), not shallow.
