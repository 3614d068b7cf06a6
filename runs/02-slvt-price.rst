SLVT price
==========

The first netlist had 26.8% SLVT cells against the limit of 25%. Synthesis was run at three prices for SLVT cells over their LVT twins (the figure ``leak_price``), and each netlist was placed with the same flow. The slack is the placed timing at the slow corner with ideal clocks.

========  ==========  ===========  ==========  =========  =========  ==========
Price     SLVT synth  SLVT placed  WNS (ps)    TNS (ns)   Cells      Area (um2)
========  ==========  ===========  ==========  =========  =========  ==========
4%        26.8%       22.8%        -240        -14.9      101,928    14,484
10%       17.2%       22.3%        -328        -41.6      101,052    14,411
20%       10.1%       18.7%        -551        -31.6      103,488    14,650
========  ==========  ===========  ==========  =========  =========  ==========

Placement adds three to five points of SLVT, mostly in the buffers of its repairs. The worst path in every run is the sample read (see the record of the first placement), whose slack moves by 300 ps from run to run with the placement of its wires. The units with deep logic lost 20 to 90 ps at the 20% price:

===============  =====  =====  =====
Unit             4%     10%    20%
===============  =====  =====  =====
event ranking    -80    -61    -153
correlator bank  -71    -87    -142
tester lanes     -53    -105   -104
===============  =====  =====  =====

The price was set to 10%. It leaves eight points under the limit at synthesis for the repairs of the clock tree and routing stages, where the 4% netlist would have started over it. The RTL changed between the 4% run and the other two, so only the 10% and 20% runs compare directly. Each figure is a single placement with one seed.
