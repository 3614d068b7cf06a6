Spare cells in the base layout
==============================

Release 1.3 lays the block out again in all layers, with about 1% spare standard cells in clusters, so that a later small change can be made in metal alone. This record compares the flow without spares (flow run 54) with two runs that place them. Flow run 55 laid each cluster out in a stack of rows 1 um wide. Flow run 56 lays it out in four rows of 3.5 um and keeps the whole cluster clear of macros, halos and blockages, as ``flow/spares.tcl`` now does. All three are ``make final NUM_CORES=4`` on the same sources, runs 55 and 56 with ``flow/spares.tcl`` as the flow's ``POST_GLOBAL_PLACE_TCL``. The mix, the reach and the reasons for the spare flops' clock and scan are in the *Cooma-EEPP specification*, Floorplan, Spare cells.

.. image:: 21-spare-cells.png
   :alt: Final layout of flow run 63, the base of release 1.3, with its 40 spare clusters ringed

The picture is the final layout of flow run 63, the base of release 1.3, drawn by ``make spare-picture`` (``flow/picture.tcl`` and ``scripts/mark_spares.py``) with each spare cluster ringed.

Spares
------

The step runs after global placement and takes about 3 seconds. It found 100,607 standard cells and 20,917 um2 of rows in 640 segments, and made 39 clusters of 26 cells. With those 39 clusters the farthest register of the six units was 27.0 um from a cluster centre, within the 30.6 um that the step allows, so it added no cluster. In flow run 56 no spare flop's nearest free chain flop was a synchronizer first stage. In flow run 55 three were, and the step passed them over.

.. code-block:: text

   Spares: 39 clusters, farthest unit register 27.0 um from a cluster
   Spares: 39 clusters of 26 cells, 1014 cells (1.01% of 100607), 116.0 um2
   Spares by type: and2 195, or2 117, inv 117, nand2 78, nor2 78, xor2 39, xnor2 39, aoi21 39, oai21 39, aoi22 39, oai22 39, buf 39, sdf 78, tielo 39, tiehi 39
   Spares: 0 synchronizer first stages passed over in the chains
   Spares: rows 70.8% used without spares, 71.4% with them

In the final database of flow run 56 all 1,014 spares stand with their own masters. The 936 spare gates and tie cells are ``dont_touch``, and so are the 78 tie nets. Each tie net holds its tie cell and spare pins only, 1,950 pins in all. The widest cluster after legalization spans 5.1 by 2.7 um. The 78 spare flops are still ``SDFHx1`` LVT and hang on leaf buffers of the ``clk_root`` tree. Hold repair put a buffer on the output of each spare flop, on the scan path to its chain neighbour.

Results
-------

The figures are the flow's own: the final timing of both modes at both corners (``build/reports/final``), the last overflow line of global routing, the router's last violation count, and ``scripts/check_vt.py`` and ``scripts/check_floorplan.py`` on the final DEF.

==================================  ===================  ===================  ===================
Figure                              Flow run 54          Flow run 55          Flow run 56
                                    (no spares)          (1 um stacks)        (four rows)
==================================  ===================  ===================  ===================
Standard cells, final               112,821              114,981              114,371
Standard cell area, final           16,015 um2           16,268 um2           16,166 um2
Utilization of the layout's rows    76.2%                77.4%                76.9%
Setup at SS, ``func``               +15.6 ps             +23.0 ps             +9.5 ps
Hold at SS, ``func``                +16.4 ps             +13.9 ps             +13.7 ps
Hold at FF, ``func``                +7.3 ps              +8.0 ps              +8.4 ps
Setup at SS, ``scan_shift``         +391.5 ps            +402.9 ps            +397.8 ps
Hold at FF, ``scan_shift``          +7.3 ps              +8.0 ps              +5.5 ps
Global-route overflow               17 tracks, 16 edges  37 tracks, 37 edges  29 tracks, 28 edges
Router violations                   0                    0                    0
SLVT share                          21.69%               19.85%               19.40%
Clock buffers                       598                  751                  783
Flops on the ``clk`` chains         16,238               16,316               16,316
==================================  ===================  ===================  ===================

Runs 55 and 56 hold the same 1,014 spares (116.0 um2, 0.55% of the rows) at the same centres, and differ only in the shape of each cluster before legalization. Their setup slack still differs by 13.5 ps and their overflow by 8 tracks. Repair and the clock tree start from another placement whenever the spares move, and these differences are of that size. This record does not separate the spares' own effect from that spread. In flow run 56 the cells other than spares take 35 um2 more than in flow run 54, and utilization is 76.4% without the spares. The tree builder used 185 more clock buffers than in flow run 54, for 19 um2 more, which was not examined further.

``scripts/spare_reach.py`` on the final DEF of flow run 56, with the reach derived from the slow corner's Liberty:

.. code-block:: text

   reach 35.6 um, the least of the gate types, for every type
   unit       registers    inv    buf  nand2   nor2   and2    or2   xor2  xnor2  aoi21  oai21  aoi22  oai22    sdf
   flip             351    21.7   21.3   21.6   21.7   21.4   22.5   22.0   21.8   22.1   21.4   21.5   21.4   20.1
   scheduler       1279    26.9   27.1   26.5   26.8   26.2   26.5   26.3   26.2   27.2   27.0   26.4   25.9   25.4
   config           633    23.9   25.5   26.2   25.4   24.8   23.3   25.0   23.8   24.3   23.6   25.6   24.8   23.5
   ring             754    21.4   21.8   22.1   21.2   21.7   20.2   21.9   21.4   21.8   21.1   21.7   20.9   20.3
   lanes           2680    25.5   25.3   28.0   27.0   27.3   26.1   26.4   25.2   25.7   24.8   28.0   27.5   26.2
   builder         1106    24.2   22.8   23.5   22.4   22.3   22.5   22.9   22.0   23.1   23.5   23.4   23.0   21.2
   PASS: every register of the 6 units has each of 13 spare types within 35.6 um

On flow run 56 the scan chain trace (``scripts/scan_chains.py``) passes on all 16 chains, and the ``clk`` chains now hold 1,084 to 1,094 flops each. The scan shift simulation passes 16 of 16 chains, and the equivalence checker proves the final layout equal to the RTL with ``scan_en`` and ``scan_mode`` held at 0. ``scripts/check_flow.py``, ``scripts/check_floorplan.py`` and ``scripts/check_pin_order.py`` pass as well. Flow run 55 passed the same checks. On flow run 54 the reach check fails, as it must, with no spare of any type. On ``tests/cases/checks/spare_far_register.def`` it fails on one flip-output register 165.7 to 182.5 um from every spare.

The base of release 1.3
-----------------------

Flow runs 54 to 56 ran without the density limit and derate of the run record *Global-route overflow in the lane strip and the spine*. The base of release 1.3 has both, and the spares. Four more runs of ``make final`` on eight threads led to it.

======================================  ============  ============  ============  ============
Figure                                  Flow run 57   Flow run 58   Flow run 60   Flow run 63
======================================  ============  ============  ============  ============
Spare clusters                          39            39            40            40
Delay buffers in front of ``rst_n``     2             7             7             7
Setup at SS, ``func``                   +17.5 ps      +14.8 ps      +11.2 ps      +15.4 ps
Hold at FF, ``func``                    +3.3 ps       +3.2 ps       +7.0 ps       +8.1 ps
Hold and removal at FF, ``scan_shift``  -30.9 ps      +3.2 ps       +7.0 ps       +7.6 ps
Global-route overflow                   2 tracks      1 track       0             3 tracks
Router violations                       0             0             0             0
======================================  ============  ============  ============  ============

- Flow run 57 missed the removal check of ``rst_n`` at the first stage of its synchronizer by 30.9 ps at FF in ``scan_shift``. That flop was clocked 43 ps after the tree's mean arrival, to which the port budget is referred, and the two delay buffers of ``flow/groute_prepare.tcl`` no longer covered it. With seven buffers the check met on flow run 58. A first try to add buffers until the check met, timed in the flow's own session, read -333 ps with every number of buffers, because that session does not refer the port to the mean arrival, and it was dropped.
- The metal-only ECO missed setup on flow run 58, whose nearest clusters stood 15 and 26 um from the changed registers of the flip output (run record *Metal-only ECO*). Flow run 60 adds a 40th cluster at the centre of the flip output's 34 decoder stream registers, and flow run 63 moves it to the centre of all 351 flip output registers, where the ECO met timing.
- The overflow follows the placement, as before: 0 to 3 tracks on as many gcell edges, each with free tracks left.

On flow run 63 ``scripts/spare_reach.py`` passes with the farthest register 26.4 um from its nearest spare of a type (record builder), ``scripts/check_vt.py`` gives 20.33% SLVT of 113,969 cells, and ``scripts/check_floorplan.py`` gives 76.9% of the rows. Sign-off of this base is in the run record *Release 1.3 sign-off from a clean checkout*.

Open items
----------

- Between flow runs 54 and 56 the overflow rose from 17 to 29 tracks, each on its own gcell edge with free tracks left, and where it lay was not examined. The base of release 1.3 (flow run 63) ends with 3.
- Sign-off did not run on flow runs 54 to 63 one by one. It judged the base of release 1.3 in release run 65.
- The reach assumes that the register's old driver stands beside the register. A driver placed far away adds its own wire, which the reach does not cover.
