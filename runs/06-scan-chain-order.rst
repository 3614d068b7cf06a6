Scan chain order
================

The stitch script meant to order each strip of flops in bands of 5.4 um, one way and then the other. Tcl's ``lsort`` is stable, and the script sorted by band first and by position along the band last, so the position decided and the bands were lost. Each chain ran up and down the whole height of the spine as it stepped across its strip.

The sorts now run the other way round, position first and band last. The same netlist was placed and routed globally both ways:

======================  =============  =============
Figure                  Before         After
======================  =============  =============
scan wire, flop to      186,498 um     54,794 um
flop (Manhattan)
mean hop                11.4 um        3.3 um
global route wire       1.73 m         1.43 m
length
global route overflow   666 tracks     947 tracks
over adjusted capacity
die above 100%          0.9%           0.2%
======================  =============  =============

The chains kept their counts (15 chains of 1,043 or 1,044 flops on ``clk`` and 754 flops on ``ring_clk``) and passed the script's own walk from ``scan_out`` back to ``scan_in``. The overflow grew while the wire fell, because the tightest spot moved from the inner corner to the bottom gap, where the 54 bottom pins enter. No scan shift simulation was run.
