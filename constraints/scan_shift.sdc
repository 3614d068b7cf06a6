# Cooma-EEPP scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan on
# Hold scan_en high, so that every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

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

# Ports on clk, with scan chains 0 to 14
set clk_edge [at_mean_arrival clk]
set clk_in [get_ports {det_data[*] det_sector[*] det_first det_last det_valid dec_in_data[*] dec_in_first dec_in_last dec_in_valid dec_out_ready rst_n scan_en scan_mode}]
set clk_out [get_ports {det_ready dec_in_ready dec_out_data[*] dec_out_last dec_out_valid}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_in [get_ports "scan_in\[$chain\]"]
  lappend clk_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max 4500 $clk_in
set_input_delay {*}$clk_edge -min 0 $clk_in
set_output_delay {*}$clk_edge -max 4500 $clk_out
set_output_delay {*}$clk_edge -min 0 $clk_out

# Ports on ring_clk, with scan chain 15
set ring_edge [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in[*] ring_rst_n scan_in[15]}]
set ring_out [get_ports {ring_out[*] scan_out[15]}]
set_input_delay {*}$ring_edge -max 4500 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 4500 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Crossings between clk and ring_clk
# Take the functional mode's clk period of the grade from CLK_PERIOD_PS, as there
set clk_period $::env(CLK_PERIOD_PS)
# Bound the functional handshakes that remain between the two clocks to one clk cycle of the functional mode, as there
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound the other direction the same way
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold between the two clocks, because they are asynchronous
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold the other way for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
