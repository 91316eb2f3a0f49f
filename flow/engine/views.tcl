# ==============================================================================
# views.tcl: engine timing, abstract and parasitic views
# ==============================================================================

source flow/engine/settings.tcl
set checkpoint_db      $out_dir/final/$design_name.odb
set corner             [setting_from_env ENGINE_CORNER slow]
set timing_corners     [list $corner]
set sdc_file           [setting_from_env ENGINE_VIEW_SDC $sdc_file]
set views_dir          $out_dir/views
set ::clock_tree_built 1
source flow/engine/read_design.tcl
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics and timing model
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design_name}_$corner.spef
read_spef $views_dir/${design_name}_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design_name}_$corner $views_dir/${design_name}_$corner.lib

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    write_verilog $views_dir/$design_name.v
}
