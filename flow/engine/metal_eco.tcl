# ==============================================================================
# metal_eco.tcl: engine metal-only change on a routed database
# ==============================================================================

source flow/engine/settings.tcl
source flow/common/metal_eco.tcl
set checkpoint_db      [setting_from_env METAL_ECO_START $out_dir/final/$design_name.odb]
set eco_changes        [setting_from_env METAL_ECO_CHANGES ""]
set eco_out            [setting_from_env METAL_ECO_OUT ""]
set thread_count       [setting_from_env METAL_ECO_THREADS $thread_count]
if {$eco_changes eq "" || $eco_out eq ""} {
    error "METAL_ECO_CHANGES and METAL_ECO_OUT must be set"
}
if {[file normalize [file dirname $checkpoint_db]] eq [file normalize $eco_out]} {
    error "the change must not overwrite its start in [file dirname $checkpoint_db]"
}

set out_dir            $eco_out
set report_dir         $eco_out/reports
set timing_corners     {slow fast}
set ::clock_tree_built 1
source flow/engine/read_design.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------
# The engine has no revision field. Bins of 10 um are about ten rows high.
eco_run [dict create \
    design          $design_name \
    start           $checkpoint_db \
    changes         $eco_changes \
    out             $eco_out \
    rules           $platform_dir/rcx_patterns.rules \
    bottom_layer    $signal_bottom_layer \
    top_layer       $signal_top_layer \
    revision_fields {} \
    scan_enable     $scan_enable_port \
    bin_um          10.0 \
    reach_um        $spare_reach_um]
