# ==============================================================================
# metal_eco.tcl: top metal-only change on a routed database
# ==============================================================================

source flow/top/settings.tcl
source flow/common/metal_eco.tcl
set eco_start    [setting_from_env METAL_ECO_START $top_out/final/$top_name.odb]
set eco_changes  [setting_from_env METAL_ECO_CHANGES ""]
set eco_out      [setting_from_env METAL_ECO_OUT ""]
set thread_count [setting_from_env METAL_ECO_THREADS $thread_count]
if {$eco_changes eq "" || $eco_out eq ""} {
    error "METAL_ECO_CHANGES and METAL_ECO_OUT must be set"
}
if {[file normalize [file dirname $eco_start]] eq [file normalize $eco_out]} {
    error "the change must not overwrite its start in [file dirname $eco_start]"
}

# ------------------------------------------------------------------------------
# Libraries, database and both modes
# ------------------------------------------------------------------------------
# As the top's own stages read them, but from the start database
set top_corners {slow fast}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $engine_lef

proc engine_liberty {corner} {
    global engine_views engine_master
    set file $engine_views/${engine_master}_$corner.lib
    if {![file exists $file]} {
        error "no engine timing view for the $corner corner: $file"
    }
    return $file
}

define_corners {*}$top_corners
foreach corner $top_corners {
    foreach liberty [corner_liberty $corner] {
        read_liberty -corner $corner $liberty
    }
    read_liberty -corner $corner [engine_liberty $corner]
}
read_db $eco_start
source $platform_dir/setRC.tcl
set_dont_use $top_dont_use
set_thread_count $thread_count

set ::clock_tree_built 1
set_mode func
read_sdc $top_sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift $top_shift_sdc
foreach corner $top_corners {
    define_scene shift_$corner -mode shift \
        -liberty [concat [corner_liberty $corner] [engine_liberty $corner]]
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_routing_layers -signal $top_signal_layers
set_global_routing_layer_adjustment $top_signal_layers $top_adjustment

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------
# Revision fields as the tie cells' name prefix and width. Bins of 10 um
# are about ten rows high.
eco_run [dict create \
    design          $top_name \
    start           $eco_start \
    changes         $eco_changes \
    out             $eco_out \
    rules           $platform_dir/rcx_patterns.rules \
    bottom_layer    $top_bottom_layer \
    top_layer       $top_top_layer \
    revision_fields {id {u_revision.u_id_version_ 8} idcode {u_revision.u_tap_version_ 4}} \
    scan_enable     $top_scan_en \
    bin_um          10.0 \
    reach_um        $top_spare_reach_um]
