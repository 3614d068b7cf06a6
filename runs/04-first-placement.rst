First placement
===============

The first placement of the full netlist, with four lanes and the SLVT price at 10%, reached detailed placement in 1.5 minutes. The timing below is at the slow corner with ideal clocks and placement parasitics, before any timing repair.

.. code-block:: text

   setup WNS -527.9 ps, TNS -32850.7 ps, hold WNS -8.6 ps
   cells 102192, area 14508 um2, SLVT 20.5 %

Outline
-------

The macro rows, not the utilization, set the outline. The bottom arm holds nine column pairs side by side, so the width is at least 414.7 um and the height 257.0 um. The rows then hold 30,938 um2, of which the cells after scan fill 44%. The 62% target would need about 19,200 um2 of cells. The taps passed the early sign-off check on every row.

Worst paths by unit
-------------------

Each path starts and ends at a register of the unit, unless the table says otherwise. The fixes belong in the RTL.

===================  =========  ==========================================================================
Unit                 WNS (ps)   Cause
===================  =========  ==========================================================================
sample banks         -528       The 36-way AND-OR select of ``smp_rd_data`` runs across the die in one
                                cycle after the macros. ``read_select`` fans out to 64 gates per bank
                                through a chain of 35 repair buffers, and the last three gates drive
                                25 fF wires each.
correlator bank      -105       ``u_config.in_use`` feeds the tap arithmetic straight, through an OR, a
                                fan-out of 13 and a chain of eight full adders into ``high2``.
tester lanes         -98        ``prefix_b_pos`` to ``base_ok``: the distance test and the weight sums,
                                22 gates deep with four full adders.
event ranking        -91        ``loaded`` to ``rk_mask``: one OR drives 40 loads, then a select of
                                nine gates over a 16 fF wire.
decoder input        -62        ``u_ranking.busy`` reaches ``u_rx.byte_slot`` through gates in the
                                correlator and the sample banks, since ``dec_bits_ready`` is
                                combinational across three units.
record builder       -37        ``data_bit`` to ``syndrome_next``: a select tree and a 21 fF wire to an XOR.
search scheduler     -11        ``res_key`` of a lane to ``pair_relation`` in ``u_best``: a 13-gate
                                compare.
===================  =========  ==========================================================================

SLVT repair buffers
-------------------

Placement raised the SLVT share from 14.7% of the synthesized cells to 23.7% in a later run. Nearly all of its 11,000 new buffers and inverters were SLVT. The flow now bars SLVT buffers and inverters from its repairs, which kept the share at 12.6% after placement and 20.7% after the clock tree and global route, where timing repair still swaps logic to SLVT.

=================  =====================  ======================
Stage              SLVT buffers allowed   SLVT buffers barred
=================  =====================  ======================
placement          23.7%                  12.6%
global route       24.8%                  20.7%
=================  =====================  ======================

Placement with timing repair
----------------------------

The flow's placement step repairs only slew, capacitance and fan-out, so the clock tree step sees the paths above. ``make place-repair`` runs the flow's timing repair on the placement, with ideal clocks, to judge what the placement allows. In the run with SLVT buffers barred it reached a setup WNS of 16.1 ps with no failing endpoint and a hold WNS of 2.7 ps, at 17.8% SLVT.

Nothing here was routed in detail. The slack figures rest on the macros' typical-only Liberty with a 10% derate, so they are estimates.
