# ==============================================================================
# picture.tcl: top floorplan picture with engines, keep-out and bumps
# ==============================================================================

source flow/top/settings.tcl
set image_file [setting_from_env PICTURE_FILE doc/images/barisal_lvd_floorplan.png]
set def_file   [setting_from_env PICTURE_DEF $top_out/2_floorplan.def]
set routed     [expr {$def_file ne "$top_out/2_floorplan.def"}]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $engine_lef
read_def $def_file

set block  [ord::get_db_block]
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_w  [expr {double([$die xMax]) / $dbu}]
set die_h  [expr {double([$die yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Objects shown
# ------------------------------------------------------------------------------
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------
# The routed picture leaves out the supply meshes, which would cover the
# signal wires, and the fill.
if {$routed} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Layers/V*" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
}

# ------------------------------------------------------------------------------
# Bumps as labels, VDD in red and VSS in blue
# ------------------------------------------------------------------------------
if {!$routed} {
    set bump_file [open $top_out/bumps.csv]
    gets $bump_file
    while {[gets $bump_file line] >= 0} {
        lassign [split $line ,] column row net layer x y
        set color [expr {$net eq "VDD" ? "red" : "cyan"}]
        gui::add_label $x $y [expr {$net eq "VDD" ? "+" : "o"}] center $color 16
    }
    close $bump_file
}

# ------------------------------------------------------------------------------
# Areas and pin sides
# ------------------------------------------------------------------------------
set engine_h   [expr {[[[ord::get_db] findMaster $engine_master] getHeight] / double($dbu)}]
set spine_y    [expr {$edge_margin_um + $engine_h + ($die_h - 2 * $edge_margin_um - 2 * $engine_h) / 2.0}]
gui::add_label [expr {$edge_margin_um + $bay_width_um / 2.0}] [expr {$die_h * 0.8}] "bay" center white 14
gui::add_label [expr {$die_w / 2.0}] $spine_y "spine" center white 14
gui::add_label 2 $spine_y "LLR, APB, TAP, scan" "left center" yellow 12
gui::add_label [expr {$die_w - 2}] $spine_y "results" "right center" yellow 12
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] "keep-out" center white 12
}

# ------------------------------------------------------------------------------
# Spare clusters, marked at the centre of their cells
# ------------------------------------------------------------------------------
set cluster_sums {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> cluster]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend cluster_sums $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {cluster places} $cluster_sums {
    set x [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / double([llength $places]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / double([llength $places]) / $dbu}]
    gui::add_label $x $y "S" center magenta 12
}

gui::fit
save_image -resolution 0.6 -area [list 0 0 $die_w $die_h] $image_file.full.png
exec convert $image_file.full.png -colors 48 $image_file
file delete $image_file.full.png
exit
