# ==============================================================================
# outline.tcl: engine outline for the starting utilization
# ==============================================================================

source flow/engine/settings.tcl
source flow/engine/read_design.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]

proc area_um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ------------------------------------------------------------------------------
# Cell and macro areas, flops counted as their scan twins
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    incr cell_count
    set name [$master getName]
    foreach {plain scan} $scan_flop_map {
        if {[string match "${plain}_*" $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
            incr flop_count
            break
        }
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# ------------------------------------------------------------------------------
# Side for the target, taps included
# ------------------------------------------------------------------------------
# The taps and end caps depend on how the macros cut the rows, so they are
# counted on trial floorplans of the macros alone, until the size settles.
proc snapped_outline {area} {
    global target_util_pct width_step_um height_step_um
    set needed [expr {$area / ($target_util_pct / 100.0)}]
    set height [expr {round(sqrt($needed) / $height_step_um) * $height_step_um}]
    set width  [expr {round($needed / $height / $width_step_um) * $width_step_um}]
    return [list $width $height]
}

set taps      0.0
set tap_count 0
lassign [snapped_outline [expr {$cell_area + $macro_area}]] core_width_um core_height_um
for {set pass 0} {$pass < 3} {incr pass} {
    initialize_floorplan -site $site_name \
        -die_area  [list 0 0 $core_width_um $core_height_um] \
        -core_area [list 0 0 $core_width_um $core_height_um]
    source flow/engine/macros.tcl
    tapcell -distance $tap_distance_um -tapcell_master $tap_master -endcap_master $tap_master

    set taps      0.0
    set tap_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master} {
            set taps [expr {$taps + [area_um2 [$inst getMaster]]}]
            incr tap_count
            odb::dbInst_destroy $inst
        }
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    lassign [snapped_outline [expr {$cell_area + $macro_area + $taps}]] core_width_um core_height_um
}
set width  $core_width_um
set height $core_height_um
set side   [expr {sqrt(($cell_area + $macro_area + $taps) / ($target_util_pct / 100.0))}]
set util   [expr {100.0 * ($cell_area + $macro_area + $taps) / ($width * $height)}]

set out [open $out_dir/outline.txt w]
foreach {label value} [list \
        "netlist"                        $netlist_file \
        "standard cells"                 $cell_count \
        "flops swapped to scan"          $flop_count \
        "standard-cell area, scan (um2)" [format %.1f $cell_area] \
        "macro area (um2)"               [format %.1f $macro_area] \
        "taps and end caps"              $tap_count \
        "tap area (um2)"                 [format %.1f $taps] \
        "target utilization (%)"         $target_util_pct \
        "exact side (um)"                [format %.3f $side] \
        "core width (um)"                [format %.3f $width] \
        "core height (um)"               [format %.3f $height] \
        "utilization at that size (%)"   [format %.2f $util]] {
    puts $out [format "%-32s %s" $label $value]
}
close $out
puts [exec cat $out_dir/outline.txt]
