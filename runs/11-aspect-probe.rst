Outline probe at an aspect ratio of 1.8
=======================================

The floorplan check puts utilization at 45.6% at the floorplan and 53.3% in the final layout of flow run 19, against the specification's 62%. The width is set by the nine column pairs that the bottom arm holds side by side (414.7 um), and the specification's aspect ratio of 1.6 then sets the height at 257.0 um, which leaves a spine 80.9 um tall in the left arm where about 55 um would hold the cells. The outline is fixed at RTL freeze, so the committed floorplan keeps 1.6. This probe measures what the specification would gain from a wider ratio; it decides nothing in the committed layout.

The probe ran the flow of commit 2911d69 in a separate checkout and build folder, through global routing, on the same synthesized netlist, with the ratio set to 1.8 in the floorplan script. Since commit 20fac5b the script takes the ratio from ``FLOORPLAN_ASPECT`` (default 1.6), which gives the probe's plan unchanged (its ``plan.tcl`` compared equal), so the probe repeats in a separate build folder, at a commit from 20fac5b up to 941f1a8 (the script has laid out the fixed outline since d4dc8c0), with:

.. code-block:: text

   FLOORPLAN_ASPECT=1.8 make groute

The script's own table for the floorplans it chose (the outline steps by 2.16 um, and the lowest outline whose rows hold the cells at 62% is taken):

==========================  ======================  ======================
Figure                      Ratio 1.6 (committed)   Ratio 1.8 (probe)
==========================  ======================  ======================
Outline                     414.72 x 257.04 um      419.04 x 231.12 um
L area                      79,950 um2              72,636 um2
Rows left by macros, halos  30,938 um2              23,488 um2
Utilization at floorplan    45.6%                   60.0%
Spine, left arm             80.9 um                 55.0 um
Lane strip under the notch  41.4 um                 28.4 um
==========================  ======================  ======================

Flow figures of the probe against flow run 19, both the flow's own:

=====================================  ==============  ==============
Figure                                 Run 19          Probe
=====================================  ==============  ==============
Setup at SS after the tree's repair    +11.7 ps        -9.5 ps
Setup at SS after global route repair  +8.1 ps         +5.3 ps
Global-route overflow                  596 tracks      920 tracks
Tree skew (``clk``)                    12.2 ps         17.5 ps
=====================================  ==============  ==============

At 1.8 the spine is short enough that the cells fill 60% of the rows, and the placed design still met setup at global route, with a third more overflow and no gcell edge short of real tracks. Detailed routing, extraction and sign-off were not run on the probe. A ratio near 1.8 and a height step of 1.08 um would be needed to reach 62% exactly; the ratio is the specification's to change.
