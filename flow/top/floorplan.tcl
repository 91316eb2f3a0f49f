# ==============================================================================
# floorplan.tcl: top outline, engine blocks, keep-out, pins and bumps
# ==============================================================================

source flow/top/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $engine_lef
read_verilog $top_netlist
link_design $top_name
set_thread_count $thread_count
file mkdir $top_out

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The die is twice as wide as it is high. The width follows from the upper
# row and the height from it, and the spine takes what the two rows leave.
set db       [ord::get_db]
set dbu      [[$db getTech] getDbUnitsPerMicron]
set master   [$db findMaster $engine_master]
set engine_w [expr {double([$master getWidth]) / $dbu}]
set engine_h [expr {double([$master getHeight]) / $dbu}]

set die_w [snap [expr {2 * $edge_margin_um + $bay_width_um + 4 * $engine_w + 3 * $channel_um}] \
               [expr {2 * $top_x_step_um}]]
set die_h [snap [expr {$die_w / 2.0}] $top_y_step_um]
set spine_um [expr {$die_h - 2 * $edge_margin_um - 2 * $engine_h}]
if {$spine_um < 30.0} {
    error "spine of [format %.1f $spine_um] um is too narrow for the load and result buses"
}
puts [format "top outline %.3f x %.3f um, engine %.3f x %.3f um, spine %.2f um" \
    $die_w $die_h $engine_w $engine_h $spine_um]

# The core stops two rows short of the south and north edges, so that the
# rails there and the straps that reach them stay inside the die.
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list 0 $row_inset_um $die_w [expr {$die_h - $row_inset_um}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $top_signal_layers

# ------------------------------------------------------------------------------
# Engines
# ------------------------------------------------------------------------------
# The lower row is mirrored about x so that its ports face the spine.
set engines {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
        lappend engines $inst
    }
}
if {[llength $engines] != 8} {
    error "expected 8 engines, found [llength $engines]"
}

set upper_y [expr {$edge_margin_um + $engine_h + $spine_um}]
set lower_x [expr {$die_w - $edge_margin_um - 4 * $engine_w - 2 * $channel_um - $keepout_gap_um}]
foreach inst $engines {
    regexp {(\d+)$} [$inst getName] -> index
    if {$index < 4} {
        set x [expr {$edge_margin_um + $bay_width_um + $index * ($engine_w + $channel_um)}]
        set y $upper_y
        set orient R0
    } else {
        set column [expr {$index - 4}]
        set x [expr {$lower_x + $column * ($engine_w + $channel_um)}]
        if {$index == 7} {
            set x [expr {$die_w - $edge_margin_um - $engine_w}]
        }
        set y $edge_margin_um
        set orient MX
    }
    set x [snap $x $top_x_step_um]
    set y [snap $y $engine_y_step_um]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Thermal sensor and process monitor keep-out
# ------------------------------------------------------------------------------
# Centred in the gap between engines 6 and 7, with no core cell and no core
# wire in it, because the sensor's own supply bumps sit above.
set gap_x   [expr {$lower_x + 3 * $engine_w + 2 * $channel_um}]
set keepout [list \
    [expr {$gap_x + ($keepout_gap_um - $keepout_size_um) / 2.0}] \
    [expr {$edge_margin_um + ($engine_h - $keepout_size_um) / 2.0}]]
lappend keepout [expr {[lindex $keepout 0] + $keepout_size_um}] [expr {[lindex $keepout 1] + $keepout_size_um}]
set keepout [lmap value $keepout {snap $value 0.054}]
create_blockage -region $keepout
set block [ord::get_db_block]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x0 $y0 $x1 $y1
}

# Rows through the keep-out are cut, with a margin of the row halo, because
# tapcell cuts rows at macros but not at blockages.
set halo [expr {round($macro_row_halo_um * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 - $halo || [$box yMin] >= $y1 + $halo
        || [$box xMax] <= $x0 - $halo || [$box xMin] >= $x1 + $halo} {
        continue
    }
    set site    [$row getSite]
    set pitch   [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites  [expr {($x0 - $halo - $row_x) / $pitch}]
    set right_x     [expr {$row_x + (($x1 + $halo - $row_x + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {($row_end - $right_x) / $pitch}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $pitch
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $pitch
    }
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# Rows are dropped from the channels between engines, which carry wires only
tapcell -distance $tap_distance_um -row_min_width $short_row_um \
    -tapcell_master $tap_master -endcap_master $tap_master

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
foreach {group edge from to patterns} $top_pin_groups {
    set ports {}
    foreach pattern $patterns {
        lappend ports {*}[get_ports $pattern]
    }
    set begin [format %.2f [expr {$from * $die_h}]]
    set end   [format %.2f [expr {$to * $die_h}]]
    set_io_pin_constraint -pin_names $ports -region $edge:$begin-$end
}
place_pins -hor_layers $top_pin_layer -ver_layers M5 \
    -exclude top:* -exclude bottom:* -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------
# VDD where the column and row indices sum to an even number, VSS elsewhere.
# A bump feeds the block only where its whole landing pad lies on the
# outline, so the column whose pad crosses the east edge is not counted. A
# bump whose pad overlaps the keep-out belongs to the sensor.
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set half_pad [expr {$bump_pad_um / 2.0}]
set bumps {}
set dropped {}
for {set column 0} {$bump_origin_um + $column * $bump_pitch_um + $half_pad <= $die_w} {incr column} {
    for {set row 0} {$bump_origin_um + $row * $bump_pitch_um + $half_pad <= $die_h} {incr row} {
        set x [expr {$bump_origin_um + $column * $bump_pitch_um}]
        set y [expr {$bump_origin_um + $row * $bump_pitch_um}]
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        if {$x + $half_pad > $keepout_x0 && $x - $half_pad < $keepout_x1
            && $y + $half_pad > $keepout_y0 && $y - $half_pad < $keepout_y1} {
            lappend dropped "$column,$row"
            continue
        }
        lappend bumps [list $column $row $net $x $y]
    }
}

set csv [open $top_out/bumps.csv w]
puts $csv "column,row,net,layer,x_um,y_um"
foreach bump $bumps {
    lassign $bump column row net x y
    puts $csv "$column,$row,$net,$bump_layer,$x,$y"
}
close $csv

set toml [open $top_out/bump_sources.toml w]
foreach net {VDD VSS} {
    set points {}
    foreach bump $bumps {
        lassign $bump column row bump_net x y
        if {$bump_net eq $net} {
            lappend points "\[\"$bump_layer\", $x, $y\]"
        }
    }
    puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml
puts "bumps: [llength $bumps] kept, [llength $dropped] over the keep-out ([join $dropped { }])"

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
set out [open $top_out/floorplan.txt w]
puts $out [format "outline_um   %.3f %.3f" $die_w $die_h]
puts $out [format "spine_um     %.3f" $spine_um]
puts $out [format "keepout_um   %s" [join [lmap value $keepout {format %.3f $value}] { }]]
foreach inst $engines {
    lassign [$inst getLocation] x y
    puts $out [format "%-12s %8.3f %8.3f %s" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $out
write_db  $top_out/2_floorplan.odb
write_def $top_out/2_floorplan.def
