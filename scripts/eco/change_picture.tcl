# ==============================================================================
# change_picture.tcl: picture of a metal-only change
# ==============================================================================

set level       $::env(PICTURE_LEVEL)
set def_file    $::env(PICTURE_DEF)
set report_file $::env(PICTURE_REPORT)
set image_file  $::env(PICTURE_FILE)
source flow/$level/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$level eq "engine"} {
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
} else {
    read_lef $engine_lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Nets and spares of the change, from the stage's report
# ------------------------------------------------------------------------------
set source [open $report_file]
set lines [split [read $source] \n]
close $source

set section ""
set nets {}
set spares {}
foreach line $lines {
    if {[regexp {^nets touched} $line]} { set section nets; continue }
    if {[regexp {^spares used} $line]}  { set section spares; continue }
    if {![regexp {^  (\S+)} $line -> name]} { set section ""; continue }
    if {$section eq "nets"}   { lappend nets $name }
    if {$section eq "spares"} { lappend spares $name }
}
if {[llength $nets] == 0 || [llength $spares] == 0} {
    puts "change_picture: no nets or spares in $report_file"
    exit 1
}

# ------------------------------------------------------------------------------
# Objects shown
# ------------------------------------------------------------------------------
# Only the cell outlines stand behind the highlighted nets and spares
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The changed nets in yellow, except the tie nets that the spares left,
# and the used spares in red
foreach name $nets {
    if {[string match *_tie_*_net $name]} continue
    select -type Net -name $name -highlight 1
}
foreach name $spares {
    select -type Inst -name $name -highlight 0
}

# ------------------------------------------------------------------------------
# Area around the spares and the near pins of their nets
# ------------------------------------------------------------------------------
# Pins farther than 30 um from their spare are left out of the area, because
# a spare that reads a reset copy would otherwise take in half the die.
set reach [expr {30.0 * $dbu}]
set x_values {}
set y_values {}
foreach name $spares {
    set inst [$block findInst $name]
    set spare_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set box [[$other getInst] getBBox]
            set distance [expr {abs([$box xMin] - [$spare_box xMin]) + abs([$box yMin] - [$spare_box yMin])}]
            if {$distance > $reach} continue
            lappend x_values [$box xMin] [$box xMax]
            lappend y_values [$box yMin] [$box yMax]
        }
    }
}
set margin [expr {5.0 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$x_values] - $margin) / $dbu}] \
               [expr {([tcl::mathfunc::min {*}$y_values] - $margin) / $dbu}] \
               [expr {([tcl::mathfunc::max {*}$x_values] + $margin) / $dbu}] \
               [expr {([tcl::mathfunc::max {*}$y_values] + $margin) / $dbu}]]
puts "change_picture: [llength $nets] nets, [llength $spares] spares, area $area um"

set longest [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1])}]
save_image -resolution [expr {$longest / 1600.0}] -area $area $image_file.full.png
exec convert $image_file.full.png -colors 48 $image_file
file delete $image_file.full.png
exit
