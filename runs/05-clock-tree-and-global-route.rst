Clock tree and global route
===========================

The first runs through the clock tree used the flow's own repair after the tree. It timed the ports against the constraints written out at placement, with an ideal clock, while the registers were clocked about 300 ps late. Hold repair then put up to 20 buffers on each input path, and setup missed by 375 ps at the detector and decoder ports:

.. code-block:: text

   Startpoint: det_sector[5] (input port clocked by clk)
   Endpoint: u_ingest.port_sector[5]$_DFF_P_
        1    0.8   16.0   65.3  711.4 v hold26451/Y (BUFx4_ASAP7_75t_L)
        ...
        1   16.6   53.8   38.5 1283.4 v input126/Y (BUFx3_ASAP7_75t_L)
                                -375.3   slack (VIOLATED)

The flow now skips that repair and repairs in its own step after the tree, which reads the functional constraints again with the tree built, so that the port budgets count from the mean clock arrival at the registers. The same run barred SLVT repair buffers (see the record of the first placement).

====================  ==================  ==================
Figure                Flow's repair       Own repair step
====================  ==================  ==================
setup WNS, global     -375.3 ps           -33.7 ps
route
setup TNS             -87.2 ns            -0.17 ns
hold WNS              0.3 ps              3.4 ps
SLVT                  24.8%               20.7%
overflow              1,736 tracks on     2,240 tracks on
                      1,687 edges         2,160 edges
====================  ==================  ==================

Both overflow figures count tracks over the adjusted capacity of each gcell edge, and in both runs no edge was short of real tracks. The tightest spot was at the inner corner, where the decoder input pins, the shift table's channel and the spine meet, at 110 to 112% of what detailed routing can fill.

Last run
--------

The last run took one snapshot of the RTL from synthesis to global route, with the pins fixed at their planned spots and the scan chains in the order that the record of the chain order describes. The timing is from the project's own report, at the slow corner with placement parasitics and, from the clock tree on, the built tree.

=====================  =========  =========  =========  ==========  =====  =======
Stage                  WNS (ps)   TNS (ns)   Hold (ps)  Area (um2)  SLVT   Cells
=====================  =========  =========  =========  ==========  =====  =======
synthesis (estimate)   -6                               12,144      22.9%  93,611
placement              -418.6     -48.7      -14.2      14,856      13.2%  104,051
placement, repaired    -23.9      -0.42      1.3        14,932      17.6%  103,999
clock tree             -75.9      -20.7      0.0        15,363      10.6%  107,909
global route           -32.8      -0.08      -0.6       15,658      18.4%  110,587
=====================  =========  =========  =========  ==========  =====  =======

With its own global-route parasitics the flow's last repair ended at a setup WNS of 7.4 ps and a hold WNS of 5.5 ps. Global route left 947 tracks over the adjusted capacity on 911 gcell edges and no edge short of real tracks. 0.2% of the die was above 100%, the tightest spot at 109% in the bottom gap where the 54 bottom pins enter. The wire length was 1.43 m.

The remaining misses are the sample read select (-23.9 ps after repair at placement, -32.8 ps after global route), the correlator's tap arithmetic behind ``u_config.in_use`` (-23.2 ps) and the lanes' footprint overlap (-7.3 ps). Detailed routing, the final report and the fast corner's hold at sign-off were not run. The clock tree puts the SRAM clock pins on the flow's own macro tree, not on the register tree as the plan asks.
