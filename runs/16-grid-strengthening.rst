Grid at the corner gap and the macro column
===========================================

Release 1.0 (flow run 34) dropped 2.36% on VDD and 2.20% on VSS at sign-off, against the block's share of 2.0% in the specification's power section. Outside two spots the drop was at most 1.37%. This record gives the cause of both spots and the fix, which went into ``flow/pdn.tcl`` and ``flow/tapcell.tcl`` (flow run 40).

Probe
-----

Sign-off's drop map (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the 1.0 run) was read cell by cell, and the supply wires at each spot were listed from the final database. Grid variants were then judged with ``make ir-probe``, which rebuilds a grid on the final placement without signal wires, feeds each rail at its M9 straps with the workload power of a sign-off run plus the specification's SRAM power, and lists the worst spots. With the 1.0 grid it gives sign-off's figures to 0.01 mV, so the probe and sign-off solve the same network. Each probe takes about three minutes on four threads, against 17 minutes for sign-off's ``power`` and ``ir`` checks.

Corner gap
----------

The worst VDD drop, 14.8 mV, was at ``sram_clk_buf_35`` and ``sram_clk_buf_36`` at (184.5, 30.5) um, at the right end of the lowest row of the corner gap. The root buffers ``clk_root15408`` and ``clkbuf_0_clk`` stand in the same row, 1 um to the left. Along that rail the drop rose from 3.9 mV at x = 179.4 um, where the nearest M5 strap joins it, to 14.8 mV at the row end. The rows one and two above stayed at 2.5 mV over the same span.

The plan ends the gap's rows at the 1 um halo of sample bank 34, at x = 185.81 um, and an M5 strap stands at x = 185.17 um. The flow's tap step cut the rows again at its default halo of 2 um, so they ended at 184.84 um, 0.33 um short of that strap. The last 4.7 um of the rail then hung on one via stack at x = 179.8 um, from one side only, and carried the clock buffers' current on 18 nm M1 and M2. Rows now end 1 um beside a macro, as planned. Above and below a macro the cut stays at 2 um, because the core straps stop at the SRAM grid's 1 um halo, and a row at 1 um left its rails unconnected in a probe.

Shift table and syndrome map
----------------------------

The worst VSS drop, 13.8 mV, was at ``u_syndrome_map.u_macro`` at (187.2, 187.8) um, with 13.0 mV on VDD at the same macro. The shift table and the syndrome map stand flush with the upper arm's right edge, from x = 178.8 to 195.5 um, and draw 5.9 and 5.1 mW. The last regular pair of M7 and M9 straps stands at x = 183.0 to 187.3 um, and the next one would fall in the notch. The macros' M5 straps therefore fed their right halves through up to 12 um of M6 to the one M7 strap of each rail. One more pair of M7 and M9 straps now stands at the right edge of the upper arm (M7 at 191.5 and 192.6 um, M9 at 191.5 and 194.7 um, centres), over the column from top to bottom. The bottom arm's right edge, under the candidate banks, did not need one.

Probes and flow run
-------------------

The probes ran on the placement of flow run 34 with the workload power of the 1.0 sign-off run, with ``PROBE_PDN`` set to the 1.0 grid for the first two rows and ``PROBE_HALO`` set to 1 and 2 um for the rows probe. Flow run 40 is the full flow with both changes, and its drop is sign-off's own (``signoff run --only power,ir``).

=============================================  ==========  ==========  ===========================================
Grid                                           VDD         VSS         Worst spot
=============================================  ==========  ==========  ===========================================
1.0 grid, probe                                2.36%       2.20%       corner gap row end (VDD), syndrome map (VSS)
rows at 1 um beside macros, probe              2.07%       2.20%       syndrome map
edge pair of M7 and M9, probe                  2.27%       1.55%       corner gap row end
both, probe                                    1.43%       1.39%       syndrome map (VDD), sample bank 17 (VSS)
both, flow run 40, sign-off                    1.43%       1.60%       syndrome map (VDD), ``sram_clk_buf_14`` (VSS)
=============================================  ==========  ==========  ===========================================

In flow run 40 the worst VSS drop, 10.1 mV, is at ``sram_clk_buf_14`` at (166.5, 176.0) um, at the left end of a row in the 14 um column between sample bank 15 and the syndrome map. Every other spot is at most 9.0 mV. The block leaves the level above 1.07% on VDD and 0.90% on VSS, against the 0.5% that the specification plans for it.

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 9.00e-03 V
   Percentage drop  : 1.43 %
   Net              : VSS
   Worstcase IR drop: 1.01e-02 V
   Percentage drop  : 1.60 %

Routing and timing
------------------

The new M7 pair takes about 1.6 um of vertical M7 tracks at x = 191 to 193 um over the full height. The wider rows add 139 um2 (20,917 um2 in all), and the final utilization is 77.0%. The figures below are the flow's own, from its final timing of both modes at both corners.

==========================  ===============  ===============  ===============  ===============
Figure                      Flow run 34      Flow run 40      Flow run 41      Flow run 42
                            (release 1.0)    (rows and pair)  (pair alone)     (pair, M5 pair)
==========================  ===============  ===============  ===============  ===============
Setup at SS                 +12.1 ps         +17.3 ps         +12.1 ps         +17.0 ps
Hold at FF                  +6.2 ps          +7.3 ps          +6.7 ps          +7.9 ps
Global-route overflow       18 tracks        24 tracks        15 tracks        29 tracks
Router violations           0                0                0                0
Five-cycle read, worst      +238.7 ps        +273.5 ps        not run          not run
SLVT share                  18.10%           21.34%           not run          not run
==========================  ===============  ===============  ===============  ===============

Global routing ends with 24 tracks over the adjusted capacity in flow run 40, against 18 in release 1.0. Every overflowed edge lies where the overflow of release 1.0 lay, in the crossbar's part of the lane strip (x = 260 to 340 um) and the correlator's part of the spine (x = 40 to 100 um), one track over on each edge with free tracks left, and none lies at the new straps. Two more runs show that the count follows the placement rather than the straps. The edge pair alone, with the rows of release 1.0 (flow run 41), gave 15 tracks but keeps the corner gap's rail short of its strap. The edge pair with an extra M5 pair under the corner gap's row end in place of the wider rows (flow run 42) gave 29 tracks, although the probe gave it 1.43% on both rails. Flow run 40 was kept, because the wider rows mend every row end beside a macro and not only the one in the corner gap.

Not run
-------

The probes leave the placement as it was, so they do not show how the cells move into the wider rows. Flow runs 41 and 42 were judged on global routing and the flow's timing only. Their static drop was not taken by sign-off.
