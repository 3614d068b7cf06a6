First full synthesis
====================

The first synthesis of the complete RTL, with four tester lanes, gave 89,249 cells, 16,143 of them registers, and 11,639 um2 of standard cells beside 37,580 um2 of macros. The estimate of the layout met the 709 ps clock with 4 ps to spare. The count is above the plan's 85,000, mostly because every register keeps its RTL name and polarity, and because the kit's plain flops other than ``DFFHQx4`` have only an inverted output, which costs an inverter on most registers.

=====================  ========  ==========
Unit                   Cells     Area (um2)
=====================  ========  ==========
correlator bank        27,168    3,522
event ranking          23,312    3,132
tester lanes (4)       11,675    1,605
candidate crossbar     7,072     12,198
search scheduler       4,634     723
record builder         4,221     615
ring node              2,672     390
sample banks           2,652     25,153
flip output            2,044     279
configuration sync     1,958     312
decoder input          1,105     156
sample ingest          584       87
top, gates, resets     152       14
=====================  ========  ==========

The areas of the crossbar and the sample banks include their macros.

The netlist had 26.8% SLVT cells, over the limit of 25%. Synthesis took SLVT cells wherever they paid, at its default price of 4% above their LVT twins. The price was raised, as the record of the threshold runs describes.
