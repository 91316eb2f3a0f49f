# ==============================================================================
# global_route.tcl: top global route and timing repair
# ==============================================================================

source flow/top/settings.tcl
set top_stage_in 4_cts
set top_corners  {slow fast}
source flow/top/read_design.tcl
read_both_modes
set_routing_layers -signal $top_signal_layers
set_global_routing_layer_adjustment $top_signal_layers $top_adjustment

# ------------------------------------------------------------------------------
# First route
# ------------------------------------------------------------------------------
global_route -congestion_report_file $top_reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_modes

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------
# scan_en is freed for the design repair alone, since its routed leaf nets
# can break the slew limit, and then held again.
unset_case_analysis [get_ports $top_scan_en]
repair_design
set_case_analysis 0 [get_ports $top_scan_en]
repair_timing -setup -setup_margin $top_setup_margin_ps
repair_timing -hold -hold_margin $top_hold_margin_ps
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Route again after repair
# ------------------------------------------------------------------------------
global_route -congestion_report_file $top_reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_modes
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db     $top_out/5_1_grt.odb
write_def    $top_out/5_1_grt.def
write_guides $top_out/5_1_grt.guide
