# Cooma-EEPP functional mode

source /opt/signoff/sdc.tcl

# Clocks
# Take the main clock's period from CLK_PERIOD_PS, 666 for the 1.5 GHz grade and 709 for the 1.41 GHz grade, since both grades share one layout
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan off
# Hold scan_en low, which selects the functional data input of every scan flop and leaves clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low, which routes each reset through its synchronizer
set_case_analysis 0 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAM macros by 10%, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]

# Detector stream on clk
set clk_edge [at_mean_arrival clk]
set detector_in [get_ports {det_data[*] det_sector[*] det_first det_last det_valid}]
set_input_delay {*}$clk_edge -max 320 $detector_in
set_input_delay {*}$clk_edge -min 0 $detector_in
set_output_delay {*}$clk_edge -max 320 [get_ports det_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports det_ready]

# Decoder streams on clk
set decoder_in [get_ports {dec_in_data[*] dec_in_first dec_in_last dec_in_valid dec_out_ready}]
set decoder_out [get_ports {dec_in_ready dec_out_data[*] dec_out_last dec_out_valid}]
set_input_delay {*}$clk_edge -max 250 $decoder_in
set_input_delay {*}$clk_edge -min 0 $decoder_in
set_output_delay {*}$clk_edge -max 250 $decoder_out
set_output_delay {*}$clk_edge -min 0 $decoder_out

# Configuration ring on ring_clk
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 4500 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_edge -max 4500 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out[*]}]

# Asynchronous resets
# Bound the assertion of rst_n to one clk cycle, so that the handshake outputs fall within the first cycle of a reset. Release is timed from the synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Drop hold on rst_n, because it is asynchronous to clk
set_false_path -hold -from [get_ports rst_n]
# Bound the assertion of ring_rst_n to one ring_clk cycle
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Drop hold on ring_rst_n, because it is asynchronous to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Bound the configuration, status and table handshakes to one clk cycle. The data is held until the synchronized request or acknowledge arrives two cycles later.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound the acknowledges and status snapshots into the ring domain to one clk cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold between the two clocks, because they are asynchronous
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold the other way for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan ports, chains 0 to 14 on clk and chain 15 on ring_clk
set scan_in_clk {}
set scan_out_clk {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_in_clk [get_ports "scan_in\[$chain\]"]
  lappend scan_out_clk [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max 4500 $scan_in_clk
set_input_delay {*}$clk_edge -min 0 $scan_in_clk
set_output_delay {*}$clk_edge -max 4500 $scan_out_clk
set_output_delay {*}$clk_edge -min 0 $scan_out_clk
set_input_delay {*}$ring_edge -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]
# Drop setup from scan_in, because it moves only at shift speed. The timer checks the scan inputs of the flops whatever scan_en is, and hold from scan_in stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]
# Leave scan_out untimed here, because it carries chain data only in scan_shift, whose constraints time it
set_false_path -to [get_ports {scan_out[*]}]
