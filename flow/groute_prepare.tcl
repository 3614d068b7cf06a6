# Cooma-EEPP global routing preparation

# Delay each raw reset into its synchronizer by a chain of buffers, and keep them. In scan_shift the reset is a timed
# input whose removal check at the synchronizer flops the functional repair never sees, since the functional constraints
# drop hold on it. Without buffers rst_n missed by 6.5 ps at the fast corner. With two, ring_rst_n still missed by
# 0.6 ps at sign-off on flow run 18, because the ring synchronizer sits on a leaf 14 ps later than the ring tree's
# mean arrival, to which the port budget is referred; it gets a third buffer (about 11 ps at the fast corner).
# With the spares of release 1.3 the rst_n synchronizer's first stage sits on a leaf 43 ps after the mean arrival,
# and two buffers missed by 30.9 ps at the fast corner (flow run 57), so rst_n gets seven (about 10 ps each).
# With three, ring_rst_n kept only 8.0 ps of removal in the flow's final timing on flow run 84, under the flow's
# hold margin of 10 ps, so it gets a fourth.
foreach {synchronizer stages} {u_main_reset 7 u_ring_reset 4} {
  set pins [get_pins "$synchronizer.first_stage*/RESETN $synchronizer.second_stage*/RESETN"]
  if {[llength $pins] != 2} {
    utl::error FLW 941 "found [llength $pins] reset pins in $synchronizer"
  }

  # Delay each net's pins, since placement repair may have split the reset between two buffers
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net loads} $groups {
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
        -buffer_name ${synchronizer}_hold -net_name ${synchronizer}_hold]
      set_dont_touch $buffer
    }
  }
}
detailed_placement
puts "Delayed the resets into both synchronizers"

# Derate M5 to M7 by 15% in place of the kit's 25%. No cell pin stands on them and their straps are already
# blockages, so the full derate held back M6 tracks that the horizontal wires over the spine need.
set_global_routing_layer_adjustment M5-M7 0.15
puts "Derated M5 to M7 by 15%"

# Keep the repair after global routing to LVT cells
# On flow run 68 it met 20 endpoints that missed by at most 9 ps, yet its sizing pass swapped 15,779 cells to SLVT and took
# the share from 19.0% to 25.5%, over the limit of 25%. LVT sizes and buffers mend misses of that size.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
puts "Barred SLVT cells from the repair after global routing"
