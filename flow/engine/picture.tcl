# ==============================================================================
# picture.tcl: layout and density pictures from a DEF
# ==============================================================================

source flow/engine/settings.tcl
set def_file    [setting_from_env PICTURE_DEF $out_dir/3_place.def]
set image_file  [setting_from_env PICTURE_FILE doc/images/lvd_engine_placed.png]
set heatmap     [setting_from_env PICTURE_HEATMAP ""]
set resolution  [setting_from_env PICTURE_RESOLUTION 0.24]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file
set die_box    [[ord::get_db_block] getDieArea]
set dbu        [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die_width  [expr {double([$die_box xMax]) / $dbu}]
set die_height [expr {double([$die_box yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Layers and objects shown
# ------------------------------------------------------------------------------
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Layers/V*" visible false
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

if {$heatmap ne ""} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/$heatmap" visible true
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
    gui::add_label $x $y "S" center magenta 14
}

gui::fit
save_image -resolution $resolution -area [list 0 0 $die_width $die_height] $image_file.full.png

# A palette of 48 colors keeps the picture small enough for the repository
exec convert $image_file.full.png -colors 48 $image_file
file delete $image_file.full.png
exit
