Cooma-EEPP integration notes
============================

The SoC holds two copies of ``cooma_eepp``, one for each actuator. Each copy is a hard block with an L-shaped outline whose notch holds the decoder's input-buffer macros. This document tells you what you need to place, connect, time and test the block at the level above. The behaviour at the ports is in the interface document (``doc/interface.rst``).

Views
-----

``make handoff`` writes the views under ``build/handoff/`` from the last routed database.

================================  ======================================================================
View                              Contents
================================  ======================================================================
``cooma_eepp.gds``                layout; the SRAM macros are left as references to the kit's cells
``cooma_eepp.lef``                abstract with the L outline, the pins and the M9 supply straps
``cooma_eepp_slow.lib``           timing model at the slow corner, written in a session of its own
``cooma_eepp_fast.lib``           timing model at the fast corner, written in a session of its own
``cooma_eepp.v``                  final netlist with the scan chains stitched
``cooma_eepp.spef``               extracted parasitics of the one RC set that ASAP7 has
``cooma_eepp_func.sdc``           constraints of the functional mode
``cooma_eepp_scan_shift.sdc``     constraints of the scan shift mode
================================  ======================================================================

Clocks and resets
-----------------

=============  ========================  ==================================================
Clock          Period                    Notes
=============  ========================  ==================================================
``clk``        0.709 ns (``func``),      everything but the ring node
               10 ns (``scan_shift``)
``ring_clk``   10 ns                     ring node; asynchronous to ``clk``
=============  ========================  ==================================================

Each clock has its own active-low reset. Assert a reset asynchronously and release it while its clock runs: the logic behind each reset synchronizer resets on a clock edge, and the clock gates stay open during reset so that every unit sees that edge. Release ``ring_rst_n`` no later than ``rst_n`` at power-up, so that the ring can answer the ``clk`` domain's request for its configuration.

Port budgets
------------

The budgets count from the mean arrival of the block's clock at its port registers, so the SoC must meet them against its own clock tree's arrival at the block's clock pin.

=====================================  =============  ===============  ==============
Ports                                  Input delay    Output delay     Mode
=====================================  =============  ===============  ==============
``det_*``                              320 ps         320 ps           ``func``
``dec_in_*``, ``dec_out_*``            250 ps         250 ps           ``func``
``ring_in``, ``ring_out``              4.5 ns         4.5 ns           both
every port                             4.5 ns         4.5 ns           ``scan_shift``
=====================================  =============  ===============  ==============

Every port is driven or taken by a flip-flop beside its pin. The timing models assume a ``BUFx4_ASAP7_75t_L`` driver on each input and 5 fF on each output.

Configuration ring
------------------

The two copies sit on one 8-bit ring on ``ring_clk``. Connect the controller's output to the first copy's ``ring_in``, its ``ring_out`` to the second copy's ``ring_in``, and the second copy's ``ring_out`` back to the controller. A frame with hop count 0 is taken by the first copy and a frame with hop count 1 by the second. Each copy adds two ``ring_clk`` cycles to the loop.

Pins
----

The detector stream enters on the left edge across the spine. Ring, scan, clock and reset pins are on the bottom edge, with ``clk`` and ``rst_n`` nearest the centre line. The decoder input enters on the notch's vertical inner edge just above the inner corner, and the flips leave on the notch's horizontal inner edge. The decoder's input-buffer macros in the notch must match the order below, which the layout check compares with the placed pins.

.. include:: notch_pins.rst

Power
-----

The supply pins are the block's M9 straps, VDD and VSS, at a 16.2 um pitch. The grid inside the block runs from these straps down through M8, M7, M6 and M5 to the M1 and M2 rails, and each macro is strapped on M5 across its M4 supply stripes.

The static IR drop limit is 2.5% of the supply on each rail for the block and the SoC grid together, because the drops of the two levels add. The block's own share is its drop from its M9 pins to the farthest cell at the workload's power, with 2.0 mW for each 256x64, 3.0 mW for each 256x128 and 1.2 mW for the 128x64 macro. The rest of the 2.5% is left to the SoC grid above the pins.

Scan
----

In ``scan_shift`` hold ``scan_mode`` and ``scan_en`` at 1 and run both clocks at 100 MHz. The clock gates are then forced on and the resets follow their pins. There are 16 chains between ``scan_in[k]`` and ``scan_out[k]``. Chains 0 to 14 are on ``clk`` and chain 15 on ``ring_clk``, and no chain crosses between the clocks. The kit's scan flop has only an inverted output, so each stage inverts the shifted data, and a chain of odd length inverts it at ``scan_out``. The two reset synchronizers' flops have an asynchronous reset and no scan twin, so they are not in the chains.
