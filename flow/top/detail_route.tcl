# ==============================================================================
# detail_route.tcl: top detailed route, signals up to M7
# ==============================================================================

source flow/top/settings.tcl
set top_stage_in 5_1_grt
set top_corners  {slow fast}
source flow/top/read_design.tcl
read_both_modes
set_routing_layers -signal $top_signal_layers
read_guides $top_out/5_1_grt.guide

detailed_route -bottom_routing_layer $top_bottom_layer -top_routing_layer $top_top_layer \
    -output_drc $top_reports/5_2_route_drc.rpt -verbose 1

write_db  $top_out/5_2_route.odb
write_def $top_out/5_2_route.def
