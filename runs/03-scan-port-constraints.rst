Scan port constraints
=====================

The first early sign-off run on the placed layout failed in two checks.

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
           fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
           fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], scan_out[10], ...
   FAIL  exceptions   2 of 3 items passed
           fail paths: 1 of 17 exceptions match no path in any mode: set_false_path at constraints/func.sdc:78

The functional constraints had left the scan ports without delays, expecting ``scan_en`` at 0 to cut them off. Sign-off wants every port constrained in every mode, and the false path to ``scan_out`` matched nothing while the port had no output delay.

A first clock tree and global route run then showed that the timer checks the scan input of every flop whatever ``scan_en`` is. With an input delay on ``scan_in``, the paths from ``scan_in`` to the first flop of each chain missed the 709 ps clock by 4.05 ns:

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_correlator.ev_metric[321]$_DFF_P_
                        4500.0 4831.8 ^ input external delay
                 117.3   21.8 4989.0 ^ u_correlator.ev_metric[321]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                              -4050.1   slack (VIOLATED)

The functional constraints now give the scan ports the 4.5 ns budget of the shift mode, on ``clk`` for chains 0 to 14 and on ``ring_clk`` for chain 15. They drop setup from ``scan_in`` and every check to ``scan_out``, with their reasons. Hold from ``scan_in`` stays timed. Because the timer checks the shift paths between flops in the functional mode anyway, they get hold repair there, and the layout no longer needs a copy of the constraints with ``scan_en`` left open.

===========  ======================  ======================
Check        Before                  After
===========  ======================  ======================
lock         pass                    pass
placement    pass (taps)             pass (taps)
sdc          pass, 21 items          pass, 21 items
constrained  fail, 17 of 19          pass, 19 of 19
exceptions   fail, 2 of 3            pass, 3 of 3
===========  ======================  ======================

The early run ends in SIGNOFF PARTIAL, its best verdict. It judges neither slack nor the crossings, so the bounds on the resets and on the two clocks are judged only by the whole run.
