# ==============================================================================
# finish.tcl: top fill, final outputs and extracted timing
# ==============================================================================

source flow/top/settings.tcl
set top_stage_in 5_2_route
set top_corners  {slow fast}
source flow/top/read_design.tcl
read_both_modes
set_routing_layers -signal $top_signal_layers

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $top_reports/grid_final_$net.rpt
}

# ------------------------------------------------------------------------------
# Final outputs
# ------------------------------------------------------------------------------
# The database and DEF are written before extraction, which would drop the
# router's patches.
set final_dir $top_out/final
file mkdir $final_dir
write_db      $final_dir/$top_name.odb
write_def     $final_dir/$top_name.def
write_verilog $final_dir/$top_name.v
write_sdc     $final_dir/$top_name.sdc

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$top_name.spef
read_spef $final_dir/$top_name.spef
report_modes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 3
report_design_area
