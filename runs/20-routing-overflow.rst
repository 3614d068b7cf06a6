Global-route overflow in the lane strip and the spine
=====================================================

Release 1.2's layout ended global routing with 24 tracks over the adjusted capacity. The folded RTL of release 1.3 (92,487 cells from synthesis) gives 10 tracks on 10 gcell edges with the committed flow (flow run 49). This record reads those edges, gives their cause and the fix that took the count to 2 tracks, which still stand. Every run below ran the flow through global routing on the same netlist, on four threads. Flow run 53 also ran detailed routing.

Overflowed edges
----------------

The router's own report (``congestion_post_recover_power.rpt``) names no layer, so the edges were read from the gcell grid of ``5_1_grt.odb``. There each layer's edge holds its track count and its use, with the derated and blocked tracks counted as used. Every edge is one track over, and each has free tracks left.

=====  ==========  ==================  ================  ========================================
Layer  Direction   Gcell (um)          Use / tracks      Nets
=====  ==========  ==================  ================  ========================================
M5     vertical    (23.37, 152.19)     13 / 12           samples, at the first pair's channel mouth
M2     horizontal  (70.68, 93.48)      16 / 15           samples, ranking, correlator
M4     horizontal  (251.94, 91.20)     13 / 12           crossbar
M2     horizontal  (265.62, 92.34)     16 / 15           crossbar, record builder
M4     horizontal  (275.88, 91.20)     13 / 12           crossbar, record builder
M2     horizontal  (282.15, 88.35)     16 / 15           crossbar
M2     horizontal  (314.07, 90.63)     16 / 15           crossbar
M4     horizontal  (314.07, 96.33)     13 / 12           crossbar
M4     horizontal  (319.77, 94.05)     12 / 11           crossbar
M2     horizontal  (335.73, 88.35)     16 / 15           crossbar
=====  ==========  ==================  ================  ========================================

.. code-block:: text

   [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
   violation type: Horizontal congestion
           srcs: net:net1145 ... net:u_crossbar._03705_ net:u_crossbar._03719_ ... net:u_crossbar._06290_
           comment: capacity:12 usage:13 congestion:1
           bbox = (282.1500, 88.3500) - (282.7200, 88.9200) on Layer -

Cause
-----

Eight of the ten edges lie in the lowest 16 um of the lane strip, between the candidate banks' top edge at y = 85.1 um and y = 101 um, from x = 245 to 375 um. The crossbar's 7,031 cells stand there, and the cells fill 84% to 90% of that band's rows against 75% to 81% in the upper strip. Over the band every horizontal layer runs full. At x = 282 um, M2, M4 and M6 use 90% to 98% of their tracks from y = 88 to 100 um, then 60% to 75% above y = 102 um, while M5 and M7 stay near 50%. Of the 1,557 horizontal guide crossings of the strip at x = 282.4 um, 644 belong to crossbar nets and 334 to the scheduler. Where the grid's straps and vias cross a row, M4 or M6 holds one track fewer, and the band has no spare track left for the crossbar's buses. The two spine edges are single spots on full horizontal tracks, and their place changes with the placement.

The count is a sum of such one-track spots in regions whose horizontal tracks run full. This is why it followed the placement in the runs of release 1.1 (15, 24 and 29 tracks). A change that moves cells elsewhere moves spots to other full regions as well. Flow run 50 shows this (see below).

Fix
---

The fix has two parts.

- ``flow/place_prepare.tcl`` runs before global placement. It finds the eight candidate banks and holds the band from their top edge to 16 um above it, over their full width, to 70%, the flow's target density (``create_blockage -max_density``). ``flow/place_release.tcl`` removes that limit before detailed placement, because the legalizer reads it as a hard blockage over the taps and end caps beneath it, and ``check_placement`` then stops the flow (DPL-0033 on the first try).
- ``flow/groute_prepare.tcl`` derates M5 to M7 by 15% in place of the kit's 25%. No cell pin stands on these layers, and their straps already count as blockages. On the same placement (run 52) the full M6 edges of the spine fall from 6,306 to 3,885 with the lighter derate, and the spine's two edges clear.

The limit moves about a quarter of the band's cells into the rows above it. The band's rows fall from 84 to 90% full to 62 to 73%, and the rows from 101 to 108 um rise from 81% to 84%. Horizontal crossings at x = 282.4 um fall from 1,557 to 1,337, and full M2, M4 and M6 edges in the crossbar's part of the strip fall from 1,308, 1,758 and 3,948 to 586, 935 and 1,296.

Two edges remain, each one track over on M4 in the correlator's part of the spine, at (60.42, 137.94) and (82.08, 124.26) um. M4 and M6 are full there in every row around them.

===========================  ========  ========  ========  ========  =============
Figure                       Run 49    Run 50    Run 51    Run 52    Run 53
                             (base)    (limit)   (both)    (derate)  (both, route)
===========================  ========  ========  ========  ========  =============
Overflow, first route        17 on 16  27 on 26  3 on 3    7 on 7    3 on 3
Overflow, end of stage       10 on 10  25 on 25  2 on 2    6 on 6    2 on 2
Edges in the crossbar band   8         2         0         6         0
Edges in the spine           2         13        2         0         2
Edges in the corner gap      0         8         0         0         0
Edges elsewhere              0         2         0         0         0
Setup at global route (ps)   +9.0      +9.5      +14.5     +9.0      +14.5
Hold at global route (ps)    +10.0     +10.0     +10.0     +10.0     +10.0
Cells                        112,821   112,603   112,583   112,894   112,583
Cell area (um2)              15,938    15,941    15,943    15,941    15,943
Share of rows                76.2%     76.2%     76.2%     76.2%     76.2%
Router violations            not run   not run   not run   not run   0
===========================  ========  ========  ========  ========  =============

Setup and hold are the flow's own, at the end of its repair with global-route parasitics. Cells and area count every cell but taps and fillers, on the 20,917 um2 of rows. Run 53 is run 51's settings as committed, and it gave the same figures.

What failed
-----------

The limit alone (run 50) cleared the crossbar band but gave 25 tracks. The changed placement put 8 edges on M6 at x = 164 um, over the right edge of sample banks 29 and 31, where only M6 runs horizontal into the corner gap, and 13 edges in the spine. The derate alone (run 52) cleared the spine but left 6 edges in the crossbar band, since M2 and M4 there stayed full. Only both together hold each region under its tracks. The global router stopped after six or seven of its 30 extra rounds on every run, with the count no longer falling, so more rounds would not have helped.

No change was found for the two spine edges that was not a blind setting. A density limit over the correlator would push its cells into the ranking's rows, which run as full.

Open item
---------

The open item stays listed with 2 tracks on 2 edges, both in the correlator's part of the spine. Release 1.3 can keep the fix, which takes the crossbar band off the list and gains 5 ps of setup at global routing. A fix for the spine would need more horizontal tracks over the correlator, for example fewer M6 straps there, and that grid change needs its static drop measured. It was not tried.

Not run
-------

The runs stop at global routing, and run 53 at detailed routing. The final stage's extracted timing, sign-off and the scan and equivalence checks were not run on the fix. The grid is unchanged, so the static drop is not expected to move, but it was not measured. The limit stands from the start of global placement to the start of detailed placement, so a step in between that legalizes the cells sees it as a blockage.
