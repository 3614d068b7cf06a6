Macro plan for the fixed outline
================================

The outline is limited to 96,000 um2 at an aspect ratio of 1.6, and flow run 19's outline of 414.72 by 257.04 um (106,600 um2) did not fit it. Its bottom arm held nine column pairs, a 26 um corner gap for the bottom pins and the fifth sample pair right of the inner corner. At 393.12 by 244.08 um (95,953 um2), the largest outline on the 2.16 um and 4.32 um steps under the limit, the nine pairs still fit with 2 um between them, and 22 um are left for the corner gap if the fifth pair stands against the candidate banks instead of at the inner corner. The spine is then 67.9 um tall and the lane strip 34.9 um.

Each probe below ran the flow of the working tree through global routing on the frozen netlist, in a build folder of its own, on four or six threads. The floorplan of each probe was written by ``flow/floorplan.py`` with the change named, and the probes that were taken are now the script's defaults. The figures are the flow's own, after its repair at global routing.

First plan and the target density
---------------------------------

The first plan (run 23) reached global routing with setup met and 124 tracks over the adjusted capacity. The worst gcell edge held 29 routes against a capacity of 22, on nets of the crossbar and the sample banks (excerpts in ``tools/logs/global_route_fixed_outline.txt``).

115 of the 124 tracks lay at the left edge of the fifth sample pair, below 30 um. The nets there joined candidate bank outputs at x = 228 to 375 um with bank read registers placed at the bottom of the corner gap, x = 170 to 184 um, and fifth-pair outputs with their read multiplexers beside them. Under a macro only M6 runs horizontal, so these nets crowded the 1.08 um margin under the macros and the M6 tracks over the fifth pair. The lane strip holds the crossbar, lanes, scheduler and flip output at about 70% of its rows, so the placer had moved the registers out to the nearest free rows. A higher target density (runs 24 and 25) packed more cells into the corner gap and made the overflow worse.

Two ways of keeping the crossbar's registers next to their banks failed. Regions that held each bank's request and read registers over its pair (run 26) put every record bit on horizontal tracks through the lane strip to the crossbar centre, and global routing failed with 180,000 overflowed tracks. Moving the corner gap to stand next to the candidate banks (run 28) only moved the crowding there (365 tracks).

Corner gap floor and channel mouths
-----------------------------------

Run 29 kept the first plan and left the corner gap without rows below 30 um, so the cells in the gap sit next to the spine and reach the candidate banks through the lane strip. The overflow fell to 36 tracks, on the vertical edges just above the pin channels of sample pairs 0 and 1, where the wires leaving a channel meet the spine's first rows, and in the middle of the spine. Run 31 also left the mouth of every pin channel without rows, 3 um deep and as wide as the channel, and the overflow fell to 18 tracks, none of them at a channel. A wider and deeper mouth (run 30, 10 by 4 um) raised utilization to 66.7% and the overflow to 52 tracks.

==========  ===========================================  ===========  ===========  ========  =========
Run         Change                                       Floorplan    Overflow     Setup     Hold
                                                         utilization  (tracks)     (ps)      (ps)
==========  ===========================================  ===========  ===========  ========  =========
23          first plan, target density 0.70              63.4%        124          +9.2      +10.0
24          target density 0.78                          63.4%        322          +11.8     +10.0
25          target density 0.86                          63.4%        516          +8.1      +10.0
26          regions for the bank registers               63.4%        failed       -         -
27          regions, corner gap next to candidates       63.4%        failed       -         -
28          corner gap next to candidates                63.4%        365          +10.6     +10.0
29          no rows below 30 um in the corner gap        65.1%        36           +9.2      +10.0
30          run 29, channel mouths 10 x 4 um             66.7%        52           +9.2      +10.0
31          run 29, channel mouths 6 x 3 um              65.8%        18           +8.5      +10.0
32          run 31, target density 0.65                  65.8%        34           +9.5      +10.0
33          run 31, layer derating by use                65.8%        31           +9.5      +10.0
==========  ===========================================  ===========  ===========  ========  =========

The 18 tracks left after run 31 lie one track over the adjusted capacity on 18 gcell edges, 11 of them in the correlator's part of the spine (x = 50 to 90 um) and 7 in the crossbar's part of the lane strip, each with free tracks. Two more attempts did not remove them. A lower target density (run 32) spread the cells into the channel mouths' neighbours and gave 34 tracks. Derating each layer by its use in the rows (run 33: 0.40 on M2, 0.30 on M3, 0.25 on M4 and 0.15 on M5 to M7, in place of 0.25 on all) gave 31, mostly on M2. Detailed routing of run 31 ended with no violation, and run 31's settings were kept.

Run 29 first stopped at global routing: placement repair had split ``rst_n`` between two buffers, so the two reset pins of the main synchronizer were on different nets and the script that delays them could not take both at once. It now delays each net's pins on their own.

Notch pins
----------

Flow run 19's detailed router left 110 markers, an end-of-line and a short on M4 for each of the 20 pins on the vertical notch edge and on M5 for each of the 35 on the horizontal one, all of which stood flush with the notch edges (``tools/logs/router_notch.txt``).

The router builds the notch of a polygon die as an obstruction on every layer and reads it as metal wider than 0.025 um, so a pin end needs the 0.072 um that the M4 and M5 spacing tables ask next to such metal. Trials on run 19's routed layout left 55 spacing markers with the pins 0.071 um back and none at 0.072 um. The floorplan now places every notch pin with its outer end 0.072 um inside its edge, the notch pin table says so, and the LEF abstract leaves that strip open for the decoder's wires. Run 31, and run 34 after it, routed with no violation.

Other classes
-------------

Flow run 34 is the committed flow of run 31 and gave the same layout. Its own timing at the end of the flow met setup (+12.1 ps at the slow corner) and hold (+8.4 ps in ``func`` and +6.2 ps in ``scan_shift`` at the fast corner), with no unconstrained endpoint, no unrouted net and both supplies whole. Sign-off's slack, electrical, clocks and IR checks on it passed at the first attempt (setup +20.4 ps, hold +8.1 ps, removal +5.0 ps, worst slew 236 ps against 320 ps, clock slew 32.5 ps against 60 ps). No violation was left for an ECO stage. The static IR drop, 2.36% on VDD and 2.20% on VSS, is within the limit of 2.5% but over the block's planned share of 2.0%. Outside two spots it is at most 8.6 mV (1.37%). The spots are the lowest rows of the corner gap, beside the fifth sample pair (14.8 mV), and the shift table and syndrome map column against the notch (13.0 mV on VDD, 13.8 mV on VSS). The grid there is complete (M5 straps every 5.4 um, M7 straps at 168.2 and 184.4 um), so the cause was not found in this release.

Checks
------

The floorplan script's own check was seen to fail on an outline of 397.44 by 244.08 um (box, ratio and utilization) and 393.12 by 248.4 um (box and utilization). The notch pin check was seen to fail on a table with two offsets exchanged and on a setback of 0.
