# ==============================================================================
# pdn.tcl: top power grid, bump feed points
# ==============================================================================

source flow/top/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $engine_lef
read_db $top_out/2_floorplan.odb
set_thread_count $thread_count
file mkdir $top_reports

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ------------------------------------------------------------------------------
# Engines and keep-out
# ------------------------------------------------------------------------------
# Straps are cut at the keep-out by its obstructions from the floorplan.
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
        lappend engines [$inst getBBox]
    }
}
set keepout_box ""
foreach blockage [$block getBlockages] {
    set keepout_box [$blockage getBBox]
}
if {[llength $engines] != 8 || $keepout_box eq ""} {
    error "the floorplan has [llength $engines] engines and no keep-out blockage"
}

# ------------------------------------------------------------------------------
# Areas held clear of M5 and M6
# ------------------------------------------------------------------------------
# Channels and edge strips beside the engines hold no rows. M5 and M6 straps
# there would only end against the engines' own M6 pins, so they are blocked
# while the grid is built and the blockages are removed afterwards.
set rows [dict create]
foreach box $engines {
    dict lappend rows [$box yMin] $box
}
set channels {}
dict for {y_min boxes} $rows {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    set edges [list [$die xMin]]
    foreach box $boxes {
        lappend edges [$box xMin] [$box xMax]
    }
    lappend edges [$die xMax]
    foreach {x0 x1} $edges {
        if {$x1 > $x0 && [um [expr {$x1 - $x0}]] < $short_row_um} {
            lappend channels [list $x0 [[lindex $boxes 0] yMin] $x1 [[lindex $boxes 0] yMax]]
        }
    }
}

# M5 also keeps clear of a band in front of each engine's pin edge, where
# the via stacks of the straps on the first rails would crowd the pins.
set band [expr {round($pin_band_um * $dbu)}]
set pin_bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $engine_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set y0 [$box yMax]
        set y1 [expr {[$box yMax] + $band}]
    } else {
        set y0 [expr {[$box yMin] - $band}]
        set y1 [$box yMin]
    }
    lappend pin_bands [list [$box xMin] $y0 [$box xMax] $y1]
}

set held {}
foreach band_box $pin_bands {
    lassign $band_box x0 y0 x1 y1
    lappend held [odb::dbObstruction_create $block [$tech findLayer M5] $x0 $y0 $x1 $y1]
}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    foreach layer {M5 M6} {
        lappend held [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
    }
}
puts "grid: [llength $channels] channels held clear of M5 and M6, [llength $pin_bands] pin bands of M5"

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $top_rail_um -followpins
add_pdn_stripe -grid core -layer M2 -width $top_rail_um -followpins
add_pdn_stripe -grid core -layer M5 -width $top_m5_width_um -spacing $top_m5_spacing_um \
    -pitch $top_m5_pitch_um -offset 1.35 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $top_m6_width_um -spacing $top_m6_spacing_um \
    -pitch $top_m6_pitch_um -offset 1.35 -snap_to_grid
# M7 straps may be 0.64 um wide at most (M7.W.2), so M7 takes pairs of
# 0.6 um straps every 1.8 um, two thirds of its width, which the top's few
# M7 signal wires can spare.
add_pdn_stripe -grid core -layer M7 -width $top_m7_width_um -spacing $top_m7_spacing_um \
    -pitch $top_m7_pitch_um -offset 2.0 -snap_to_grid

# M8 and M9 straps are 2 um wide, the most that the layers allow, and pair
# up every 6 um, since straps of a pair must stand 1 um apart over the die's
# length. Every 16 um window under a bump then covers two or three straps of
# each net. The engines beside the keep-out lose their nearest bumps, and
# with narrower straps their drop was over the top's share.
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer -width $top_mesh_width_um \
        -spacing [expr {$top_mesh_pitch_um / 2.0 - $top_mesh_width_um}] -pitch $top_mesh_pitch_um \
        -offset [expr {$top_mesh_pitch_um / 2.0 - $top_mesh_width_um}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $top_m67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_m89_cut_pitch

# ------------------------------------------------------------------------------
# Engines
# ------------------------------------------------------------------------------
# The engines' M6 straps are their supply pins, met by the M7 straps above.
define_pdn_grid -name engines -voltage_domains Core -macro -cells $engine_master
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch $top_m67_cut_pitch

pdngen -failed_via_report $top_reports/grid_failed_vias.rpt

foreach obstruction $held {
    odb::dbObstruction_destroy $obstruction
}

# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------
# Each bump feeds the straps of its own net that lie under the window, at a
# few heights across the pad.
proc strap_boxes {net_name layer_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
                continue
            }
            lappend boxes [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
        }
    }
    return $boxes
}

set half [expr {$bump_window_um / 2.0}]
set points [dict create VDD {} VSS {}]
set bump_file [open $top_out/bumps.csv]
gets $bump_file
set bump_count 0
while {[gets $bump_file line] >= 0} {
    lassign [split $line ,] column row net layer x y
    set found 0
    foreach box [strap_boxes $net $bump_layer] {
        lassign $box x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2.0}]
        if {$centre < $x - $half || $centre > $x + $half} {
            continue
        }
        foreach offset $bump_rows_um {
            set point_y [expr {$y + $offset}]
            if {$point_y > $y0 && $point_y < $y1} {
                dict lappend points $net [format {["%s", %.3f, %.3f]} $bump_layer $centre $point_y]
                incr found
            }
        }
    }
    if {$found == 0} {
        error "bump $column,$row ($net at $x, $y um) has no $net strap under it"
    }
    incr bump_count
}
close $bump_file

set toml [open $top_out/bump_sources.toml w]
foreach net {VDD VSS} {
    puts $toml "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $toml
puts "grid: $bump_count bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points"

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $top_reports/grid_$net.rpt
}
write_db  $top_out/2_grid.odb
write_def $top_out/2_grid.def
