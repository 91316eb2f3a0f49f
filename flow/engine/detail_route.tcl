# ==============================================================================
# detail_route.tcl: engine detailed route
# ==============================================================================

source flow/engine/settings.tcl
set checkpoint_db      $out_dir/5_1_grt.odb
set timing_corners     {slow fast}
set ::clock_tree_built 1
source flow/engine/read_design.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $out_dir/5_1_grt.guide

detailed_route -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer \
    -output_drc $report_dir/5_2_route_drc.rpt -verbose 1

write_db  $out_dir/5_2_route.odb
write_def $out_dir/5_2_route.def
