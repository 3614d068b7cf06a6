# Cooma-EEPP global routing preparation

# Delay each raw reset into its synchronizer by two buffers, and keep them. In scan_shift the reset is a timed input
# whose removal check at the synchronizer flops the functional repair never sees, since the functional constraints
# drop hold on it, and it missed by 6.5 ps at the fast corner without them.
foreach synchronizer {u_main_reset u_ring_reset} {
  set pins [get_pins "$synchronizer.first_stage*/RESETN $synchronizer.second_stage*/RESETN"]
  if {[llength $pins] != 2} {
    utl::error FLW 941 "found [llength $pins] reset pins in $synchronizer"
  }
  foreach stage {1 2} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
      -buffer_name ${synchronizer}_hold -net_name ${synchronizer}_hold]
    set_dont_touch $buffer
  }
}
detailed_placement
puts "Delayed the resets into both synchronizers"
