Metal-only ECO
==============

Release 1.3 sends a best-effort list with no gain as its header alone, as an ECO in the metal layers of release 1.3's routed base. The change, the stage and its sign-off configuration are described in *Cooma-EEPP ECO of release 1.3*, and the spares in the *Cooma-EEPP specification*, Spare cells. This record gives the spares that the ECO used, the nets it rerouted, its run time, the figures before and after, and what failed on the way. The goals were committed in 2295615, before the first ECO run.

Spares used
-----------

ECO run 64, on base flow run 63, printed its picks and wrote ``build/reports/eco/spares_used.txt``. Distances are Manhattan, from the centre of the spare to the centre of each load.

==============  =====  ====================  ==================================================
Gate            Type   Spare                 Loads (um)
==============  =====  ====================  ==================================================
send_ctx        INV    ``spare_40_inv_3``    two AOI22, 4.3 and 10.8
no_gain         AOI22  ``spare_40_aoi22_1``  AND2, 6.6
held            AOI22  ``spare_18_aoi22_1``  AND2, 2.0
no_gain_held    AND2   ``spare_18_and2_5``   AND2, 7.6
no_gain_start   AND2   ``spare_40_and2_4``   OAI21, 37.8
keep_flips      OAI21  ``spare_20_oai21_1``  INV 0.6, seven AND2 37.5 to 39.5
header_only     INV    ``spare_20_inv_3``    AND2, 1.2
last_valid      AND2   ``spare_20_and2_5``   OR2, 36.5
last            OR2    ``spare_40_or2_3``    ``dec_out_last``, 8.8
count0          AND2   ``spare_40_and2_5``   ``dec_out_data[10]``, 7.9
count1          AND2   ``spare_40_and2_2``   ``dec_out_data[11]``, 8.6
count2          AND2   ``spare_18_and2_4``   ``dec_out_data[12]``, 16.8
count3          AND2   ``spare_18_and2_2``   ``dec_out_data[13]``, 16.1
beats0          AND2   ``spare_18_and2_3``   ``beats_left[0]``, 18.0
beats1          AND2   ``spare_40_and2_1``   ``beats_left[1]``, 7.4
beats2          AND2   ``spare_40_and2_3``   ``beats_left[2]``, 9.7
==============  =====  ====================  ==================================================

The masks in front of the registers sit 7 to 18 um from them. The condition gates take the long wires, 36 to 40 um from cluster 20, because their signals arrive early. Of the 40 clusters, 18, 20 and 40 gave spares. Spares left after the ECO:

=====  ====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
AND2   OR2   INV    NAND2  NOR2   XOR2   XNOR2  AOI21  OAI21  AOI22  OAI22  BUF    flop
=====  ====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
190    119   118    80     80     40     40     40     39     38     40     40     80
=====  ====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Nets rerouted
-------------

The stage removed the wires of 37 nets and routed them again: the 16 gate outputs, the 9 nets that the gates read (seven register outputs, ``dec_out_ready`` behind its input buffer and the valid register's old data net), the 8 old data nets of the changed registers and 4 tie nets of clusters 18, 20 and 40. Sign-off's ``frozen`` check counted 38 rerouted nets in release run 65, as CI did from its own clean clone, so the router moved 1 neighbouring net where the new wires crossed it. The goal is 130.

Run time
--------

``make eco`` took 62 s on eight threads after ``make final`` in release run 65: 12 s for the ECO stage itself (read, pick and rewire, a full global route for the congestion map, and the incremental global and detailed route of the 37 nets), 34 s for extraction and the GDS, and 16 s for the timing reports of both modes. The stage repeats exactly at a fixed thread count: release run 65, hand-off run 66 and ECO run 64 in the development build gave the same final DEF of the ECO byte for byte, and the same base DEF.

Before and after
----------------

The figures are those of release run 65, which signed off the base and the ECO from one clean checkout with the release bars (run record *Release 1.3 sign-off from a clean checkout*).

================================  ==========================  ======================================================
Figure                            Base (``cooma_eepp``)       ECO (``cooma_eepp_eco``)
================================  ==========================  ======================================================
Verdict                           SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
Setup at SS, ``func``             +19.3 ps                    +18.8 ps, from ``dec_out_ready`` to ``dec_out_last``
Hold at FF, ``func``              +6.8 ps                     +6.9 ps
Removal at FF, ``scan_shift``     +4.9 ps                     +4.9 ps
Static IR drop, VDD and VSS       1.51%, 1.64%                1.51%, 1.64%
Global-route overflow             3 tracks                    3 tracks, the base's global route
Router violations                 0                           0
Five-cycle read                   5 stages, +240.6 ps         5 stages, +240.6 ps
Power at the workload (SS)        269.05 mW                   269.05 mW
Cells in the layout               113,969                     113,969
================================  ==========================  ======================================================

The changed registers, timed on the ECO's extracted layout by ``scripts/eco_slack.tcl`` (ECO run 64), have at least +17.0 ps of setup at SS (``dec_out_last``) and +25.2 ps of hold at FF (``beats_left[1]``) in ``func``, and +25.2 ps of hold at FF in ``scan_shift``.

What failed on the way
----------------------

Three ECO attempts missed setup before the fourth met it. Each changed the picks or the base for a reason found in the paths.

=========  ===================  =================================================  ============================
ECO run    Base                 Picks                                              Worst setup at SS
=========  ===================  =================================================  ============================
trial      flow run 56          masks ahead of the ``dec_out_last`` path           -2.7 ps, estimate
59         flow run 58          ``dec_out_last`` path first, then masks by         -38.5 ps estimate,
                                distance to the centre of all their pins           -19.5 ps extracted
61         flow run 60          as 59, masks by distance to their register and     -11.2 ps, estimate
                                old driver, one more cluster at the decoder
                                stream registers
62         flow run 60          as 61, masks in order of their register's slack    -5.1 ps estimate,
                                                                                   -3.5 ps extracted
64         flow run 63          as 62, the extra cluster at the centre of the      +3.2 ps estimate,
                                flip output's registers                            +17.0 ps extracted
=========  ===================  =================================================  ============================

- On the first trial, on the spares' own flow run 56, the masks took the nearest AND2 cells and left the ``dec_out_last`` path a cluster farther off. The change file now lists that path first.
- On flow run 58 the masks in front of ``dec_out_data[10]`` to ``[13]`` and ``beats_left`` stood 16 to 26 um from their registers, the nearest clusters being 15 and 26 um away. The late path of ``beats_left[1]`` runs from ``dec_out_ready``, within its 250 ps input budget, through ``flip_tx``'s advance logic to a weak AO331 gate, which then had to drive the wire to the spare and back. The mask added about 78 ps to a path with 40 ps of slack. The estimate stop was lifted for this run only, to read the extracted timing, which missed by 19.5 ps on four registers.
- The flip output's registers had the least slack of the units that need spares: 62% of them kept the 106 ps on which the reach is based, against 91% of all. One more cluster was placed for them. At the centre of the 34 registers of the decoder stream (flow run 60) it stood 11 to 14 um from the changed registers of flow run 58, and the estimate missed by 11.2 ps on ``beats_left[1]``. With the masks picked in order of their register's slack it missed by 5.1 ps, and the extracted layout by 3.5 ps.
- At the centre of all 351 registers of the flip output (flow run 63) the cluster gives masks 7 to 10 um from their registers, and the extracted layout meets setup with 17 ps on the changed registers and 15.4 ps overall.
- The placement estimate gave 7 to 21 ps less slack than the extracted layout on ECO run 59, so the stage now only reports it, and ``make eco`` fails if the extracted timing of either mode misses.
- The first trial runs stopped on the tool's refusal to connect a ``dont_touch`` net or cell. The stage lifts ``dont_touch`` on the spares it uses and their nets.

Not run
-------

The ECO was not tried with a spare flop, since the change needs none.
