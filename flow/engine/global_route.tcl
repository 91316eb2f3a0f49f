# ==============================================================================
# global_route.tcl: engine global route and timing repair
# ==============================================================================

source flow/engine/settings.tcl
set checkpoint_db    $out_dir/4_cts.odb
set timing_corners   {slow fast}
set ::clock_tree_built 1
source flow/engine/read_design.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# ------------------------------------------------------------------------------
# First route
# ------------------------------------------------------------------------------
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------
# The scan enable is held by case analysis, which keeps repair off its tree.
# It is freed for the design repair, because its leaf nets break the slew
# limit once routed, and the constraints are then read again.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_sdc $sdc_file
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
repair_design
source flow/engine/region_adopt.tcl
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Route again after repair
# ------------------------------------------------------------------------------
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $report_dir/5_1_antenna.rpt

write_db  $out_dir/5_1_grt.odb
write_def $out_dir/5_1_grt.def
write_guides $out_dir/5_1_grt.guide
