Notch-edge pins
===============

The decoder's two streams cross the block's boundary at the notch's two inner edges. The table below is the block's side of that interface. The block's floorplan script places every notch pin from it, and the decoder's input-buffer macros must be built from the same rows.

The offset of a pin is the distance of its centre from the inner corner of the notch, measured up the vertical inner edge or to the right along the horizontal inner edge. Each pin is 0.024 um wide and 0.192 um long, on the layer given, and its outer end stands 0.072 um inside the edge. The decoder's wire must cross the edge on the pin's track and run 0.072 um into the outline to overlap the pin. The block keeps all of its own M4 and M5 metal at least 0.072 um from the notch edges, so that gap holds nothing of the block's. The vertical edge carries the decoder input stream on M4 and the horizontal edge carries the flip stream on M5, each in the order of the stream's bits. The pitch is the distance from one pin to the next on the same edge, a whole number of tracks of the layer (18 tracks of 0.048 um on M4, 24 tracks of 0.048 um on M5).

The pin-order check (``scripts/check_pin_order.py``) compares every notch pin of a layout with this table, its offset, layer, pitch and distance from the edge.

================  ==========  ===========  =====  ==========
Pin               Edge        Offset (um)  Layer  Pitch (um)
================  ==========  ===========  =====  ==========
dec_in_data[0]    vertical    4.020        M4     0.864
dec_in_data[1]    vertical    4.884        M4     0.864
dec_in_data[2]    vertical    5.748        M4     0.864
dec_in_data[3]    vertical    6.612        M4     0.864
dec_in_data[4]    vertical    7.476        M4     0.864
dec_in_data[5]    vertical    8.340        M4     0.864
dec_in_data[6]    vertical    9.204        M4     0.864
dec_in_data[7]    vertical    10.068       M4     0.864
dec_in_data[8]    vertical    10.932       M4     0.864
dec_in_data[9]    vertical    11.796       M4     0.864
dec_in_data[10]   vertical    12.660       M4     0.864
dec_in_data[11]   vertical    13.524       M4     0.864
dec_in_data[12]   vertical    14.388       M4     0.864
dec_in_data[13]   vertical    15.252       M4     0.864
dec_in_data[14]   vertical    16.116       M4     0.864
dec_in_data[15]   vertical    16.980       M4     0.864
dec_in_first      vertical    17.844       M4     0.864
dec_in_last       vertical    18.708       M4     0.864
dec_in_valid      vertical    19.572       M4     0.864
dec_in_ready      vertical    20.436       M4     0.864
dec_out_ready     horizontal  78.684       M5     1.152
dec_out_valid     horizontal  79.836       M5     1.152
dec_out_last      horizontal  80.988       M5     1.152
dec_out_data[0]   horizontal  82.140       M5     1.152
dec_out_data[1]   horizontal  83.292       M5     1.152
dec_out_data[2]   horizontal  84.444       M5     1.152
dec_out_data[3]   horizontal  85.596       M5     1.152
dec_out_data[4]   horizontal  86.748       M5     1.152
dec_out_data[5]   horizontal  87.900       M5     1.152
dec_out_data[6]   horizontal  89.052       M5     1.152
dec_out_data[7]   horizontal  90.204       M5     1.152
dec_out_data[8]   horizontal  91.356       M5     1.152
dec_out_data[9]   horizontal  92.508       M5     1.152
dec_out_data[10]  horizontal  93.660       M5     1.152
dec_out_data[11]  horizontal  94.812       M5     1.152
dec_out_data[12]  horizontal  95.964       M5     1.152
dec_out_data[13]  horizontal  97.116       M5     1.152
dec_out_data[14]  horizontal  98.268       M5     1.152
dec_out_data[15]  horizontal  99.420       M5     1.152
dec_out_data[16]  horizontal  100.572      M5     1.152
dec_out_data[17]  horizontal  101.724      M5     1.152
dec_out_data[18]  horizontal  102.876      M5     1.152
dec_out_data[19]  horizontal  104.028      M5     1.152
dec_out_data[20]  horizontal  105.180      M5     1.152
dec_out_data[21]  horizontal  106.332      M5     1.152
dec_out_data[22]  horizontal  107.484      M5     1.152
dec_out_data[23]  horizontal  108.636      M5     1.152
dec_out_data[24]  horizontal  109.788      M5     1.152
dec_out_data[25]  horizontal  110.940      M5     1.152
dec_out_data[26]  horizontal  112.092      M5     1.152
dec_out_data[27]  horizontal  113.244      M5     1.152
dec_out_data[28]  horizontal  114.396      M5     1.152
dec_out_data[29]  horizontal  115.548      M5     1.152
dec_out_data[30]  horizontal  116.700      M5     1.152
dec_out_data[31]  horizontal  117.852      M5     1.152
================  ==========  ===========  =====  ==========
