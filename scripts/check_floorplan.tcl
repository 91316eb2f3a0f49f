# ==============================================================================
# check_floorplan.tcl: floorplan, pin, layer and scan checks
# ==============================================================================

source flow/top/settings.tcl
set level         [setting_from_env CHECK_LEVEL engine]
set floorplan_def [setting_from_env CHECK_FLOORPLAN_DEF $out_dir/2_floorplan.def]
set placed_def    [setting_from_env CHECK_PLACED_DEF $out_dir/3_place.def]
set top_def       [setting_from_env CHECK_TOP_DEF $top_out/2_floorplan.def]

set failures 0
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc finish {} {
    global failures
    puts "check_floorplan: $failures failed"
    exit [expr {$failures > 0}]
}

# ==============================================================================
# Spare cells
# ==============================================================================
# Each cluster holds the planned mix, every input on a tie cell and every
# output open. Every register lies within the reach of a cluster's centre,
# by the Manhattan distance. CHECK_REMOVE_CLUSTER takes one cluster out of
# the layout as read, to show the check failing.
#
# After a metal-only change, CHECK_CHANGES names its change list. The spares
# that it names must be exactly those in use, and the others stay tied. The
# reach is then that of the free spares, for each kind of cell.
proc spares_named {file} {
    set names {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set line [regsub {#.*$} $line {}]
        foreach name [regexp -all -inline {spare_[a-z]+_[0-9]+_[a-z0-9]+_[0-9]+(?:_net)?} $line] {
            if {![string match *_net $name]} {
                dict set names $name 1
            }
        }
    }
    close $channel
    return [dict keys $names]
}

proc check_spares {block cluster_count reach_um regions} {
    global spare_mix spare_tie_master dbu
    set changes [setting_from_env CHECK_CHANGES ""]
    set named   [expr {$changes eq "" ? {} : [spares_named $changes]}]
    set used    {}
    set remove [setting_from_env CHECK_REMOVE_CLUSTER ""]
    if {$remove ne ""} {
        set removed 0
        foreach inst [$block getInsts] {
            if {[string match "${remove}_*" [$inst getName]]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "removed $removed cells of $remove from the layout as read"
    }

    set expected {}
    foreach {master kind count} $spare_mix {
        dict set expected $kind [list $master $count]
    }
    set clusters {}
    set tie_faults {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_([a-z]+)_[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster region kind]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend clusters $cluster [list $kind [[$inst getMaster] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 1]
        if {$kind eq "tie"} {
            continue
        }
        set faults {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set tied 0
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $spare_tie_master} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    lappend faults "$name/[[$iterm getMTerm] getName] not tied"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend faults "$name/[[$iterm getMTerm] getName] drives a load"
            }
        }
        if {$name in $named} {
            if {$faults eq {}} {
                lappend tie_faults "$name is named by the change but still tied"
            } else {
                lappend used $name
                set entries [dict get $clusters $cluster]
                lset entries end 4 0
                dict set clusters $cluster $entries
            }
        } else {
            lappend tie_faults {*}$faults
        }
    }

    set mix_faults {}
    set present {}
    set centres {}
    set free_places {}
    dict for {cluster cells} $clusters {
        regexp {^spare_([a-z]+)_} $cluster -> region
        dict set present $region 1
        if {$region ni $regions} {
            lappend mix_faults "$cluster is in no planned region"
        }
        dict for {kind entry} $expected {
            lassign $entry master count
            set found [llength [lsearch -all -exact -index 0 $cells $kind]]
            set right [llength [lsearch -all -exact -index 1 [lsearch -all -inline -exact -index 0 $cells $kind] $master]]
            if {$found != $count || $right != $count} {
                lappend mix_faults "$cluster has $found $kind, $right of them $master, plan $count"
            }
        }
        set logic [lsearch -all -inline -exact -index 4 [lsearch -all -inline -not -exact -index 0 $cells tie] 1]
        lappend centres [list [expr {[tcl::mathop::+ {*}[lmap c $logic {lindex $c 2}]] / [llength $logic]}] \
                              [expr {[tcl::mathop::+ {*}[lmap c $logic {lindex $c 3}]] / [llength $logic]}]]
        foreach kind [lsort -unique [lmap entry $logic {lindex $entry 0}]] {
            set same [lsearch -all -inline -exact -index 0 $logic $kind]
            dict lappend free_places $kind [list [expr {[tcl::mathop::+ {*}[lmap c $same {lindex $c 2}]] / [llength $same]}] \
                                                 [expr {[tcl::mathop::+ {*}[lmap c $same {lindex $c 3}]] / [llength $same]}]]
        }
        if {$named ne {}} {
            puts [format "spares  %-20s free %2d of %2d" $cluster [llength $logic] \
                [llength [lsearch -all -not -exact -index 0 $cells tie]]]
        }
    }
    set missing [lmap region $regions {expr {[dict exists $present $region] ? [continue] : $region}}]
    foreach name $named {
        if {$name ni $used && [lsearch -exact $tie_faults "$name is named by the change but still tied"] < 0} {
            lappend tie_faults "$name is named by the change but not in the layout"
        }
    }

    set farthest 0.0
    set farthest_name none
    set registers 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match "spare_*" $name] || !([string match "SDF*" $master] || [string match "DFF*" $master])} {
            continue
        }
        incr registers
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set reach [expr {$centres eq {} ? 1e9 : [tcl::mathfunc::min {*}[lmap c $centres \
            {expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}}]]}]
        if {$reach > $farthest} {
            set farthest $reach
            set farthest_name $name
        }
    }

    # Reach of the free cells of each kind, one kind at a time
    set kind_faults {}
    if {$named ne {}} {
        dict for {kind places} $free_places {
            set worst 0.0
            foreach inst [$block getInsts] {
                set master [[$inst getMaster] getName]
                if {[string match "spare_*" [$inst getName]] || !([string match "SDF*" $master] || [string match "DFF*" $master])} {
                    continue
                }
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set reach [tcl::mathfunc::min {*}[lmap p $places {expr {abs($x - [lindex $p 0]) + abs($y - [lindex $p 1])}}]]
                set worst [expr {max($worst, $reach)}]
            }
            puts [format "reach   %-8s %6.2f um from the farthest register, %d clusters with one free" $kind $worst [llength $places]]
            if {$worst > $reach_um} {
                lappend kind_faults [format "%s %.1f um" $kind $worst]
            }
        }
        verdict spare_kinds_reach [expr {$kind_faults eq {} && [dict size $free_places] == [dict size $expected]}] \
            "[dict size $free_places] kinds left of [dict size $expected], beyond the reach: [join $kind_faults {, }]"
        verdict spares_used [expr {[llength $used] == [llength $named]}] \
            "[llength $used] in use, [llength $named] named by $changes"
    }

    set spare_cells [tcl::mathop::+ 0 {*}[lmap {cluster cells} $clusters {llength [lsearch -all -inline -not -exact -index 0 $cells tie]}]]
    verdict spare_clusters [expr {[dict size $clusters] == $cluster_count && $missing eq {}}] \
        "[dict size $clusters] clusters of $cluster_count planned, $spare_cells spare cells, regions without one: [join $missing { }]"
    verdict spare_mix [expr {$mix_faults eq {}}] \
        "[llength $mix_faults] faults [lrange $mix_faults 0 2]"
    verdict spare_ties [expr {$tie_faults eq {}}] \
        "[llength $tie_faults] faults [lrange $tie_faults 0 2]"
    verdict spare_reach [expr {$registers > 0 && $farthest <= $reach_um}] \
        [format "farthest of %d registers %.2f um from a cluster (%s), limit %.1f" $registers $farthest $farthest_name $reach_um]
}

# Each revision bit is driven by its tie cell or by the opposite tie cell
# beside it, never both, and the bits read as the release that
# CHECK_REVISION gives (release 1.1 unless set)
proc check_revision {block} {
    global dbu revision_ties revision_opposite
    set wanted [dict create {*}[string map {= { }} [setting_from_env CHECK_REVISION "id=0x11 idcode=2"]]]
    set fields {id u_id_version_ idcode u_tap_version_}
    set values {id 0 idcode 0}
    set count 0
    set faults {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match $revision_ties $name]} {
            continue
        }
        incr count
        set master [[$inst getMaster] getName]
        set opposite [$block findInst "${name}_opposite"]
        if {$opposite eq "NULL"} {
            lappend faults "$name has no opposite"
            continue
        }
        if {[[$opposite getMaster] getName] ne [dict get $revision_opposite $master]} {
            lappend faults "${name}_opposite is [[$opposite getMaster] getName]"
        }
        set a [$inst getBBox]
        set b [$opposite getBBox]
        set apart [expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($dbu)}]
        if {$apart > 2.0} {
            lappend faults [format "%s_opposite is %.2f um away" $name $apart]
        }
        set drivers {}
        foreach cell [list $inst $opposite] {
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                    lappend drivers $cell
                }
            }
        }
        if {[llength $drivers] != 1} {
            lappend faults "$name and its opposite: [llength $drivers] of them drive loads"
            continue
        }
        set high [string match TIEHI* [[[lindex $drivers 0] getMaster] getName]]
        dict for {field prefix} $fields {
            if {[regexp "${prefix}(\\d+)\\." $name -> bit]} {
                dict set values $field [expr {[dict get $values $field] | ($high << $bit)}]
            }
        }
    }
    set read {}
    dict for {field value} $values {
        if {$value != [dict get $wanted $field]} {
            lappend faults [format "%s reads 0x%x, not %s" $field $value [dict get $wanted $field]]
        }
        lappend read [format "%s 0x%x" $field $value]
    }
    verdict revision_ties [expr {$count == 12 && $faults eq {}}] \
        "$count revision tie cells of 12, [join $read {, }], [llength $faults] faults [lrange $faults 0 2]"
}

# ==============================================================================
# Engine spares alone
# ==============================================================================
# A routed engine after a metal-only change, whose other items the frozen
# start holds
if {$level eq "engine_spares"} {
    read_def $placed_def
    check_spares [ord::get_db_block] $spare_clusters $spare_reach_um $spare_regions
    finish
}

# ==============================================================================
# Top floorplan
# ==============================================================================
if {$level eq "top"} {
    read_lef $engine_lef
    read_def $top_def
    set block [ord::get_db_block]
    set die   [$block getDieArea]

    # Outline and engine rows
    set ratio [expr {double([$die dx]) / [$die dy]}]
    verdict top_outline [expr {abs($ratio - 2.0) <= 0.02}] \
        [format "%.3f x %.3f um, %.3f to 1" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio]

    set engines {}
    set bad_orient {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $engine_master} {
            continue
        }
        lappend engines $inst
        regexp {(\d+)$} [$inst getName] -> index
        set expected [expr {$index < 4 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $expected || ![$inst isFixed]} {
            lappend bad_orient "[$inst getName] [$inst getOrient]"
        }
    }
    verdict top_engines [expr {[llength $engines] == 8 && $bad_orient eq {}}] \
        "[llength $engines] engines, [llength $bad_orient] not R0 above and MX below [lrange $bad_orient 0 2]"

    # Plain channels: neighbours in a row are at most the channel apart
    set widest 0
    foreach row {upper lower} {
        set boxes {}
        foreach inst $engines {
            set box [$inst getBBox]
            if {($row eq "upper") == ([$box yMin] > [$die yMax] / 2)} {
                lappend boxes [list [$box xMin] [$box xMax]]
            }
        }
        set boxes [lsort -integer -index 0 $boxes]
        foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
            set gap [expr {([lindex $right 0] - [lindex $left 1]) / double($dbu)}]
            if {$gap < $keepout_size_um} {
                set widest [expr {max($widest, $gap)}]
            }
        }
    }
    verdict top_channels [expr {$widest > 0 && $widest <= $channel_um}] \
        [format "widest plain channel %.3f um, limit %.1f" $widest $channel_um]

    # Keep-out: a hard blockage of its size, obstructions on every layer,
    # no cell and no core bump pad inside
    set keepout {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0
            && abs([$box getDX] / double($dbu) - $keepout_size_um) < 0.1
            && abs([$box getDY] / double($dbu) - $keepout_size_um) < 0.1} {
            set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$keepout eq {}} {
        verdict keepout_blockage 0 "no hard $keepout_size_um um placement blockage"
        finish
    }
    verdict keepout_blockage 1 "at [join [lmap value $keepout {format %.3f [expr {$value / double($dbu)}]}] { }] um"

    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1]
            && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    set missing [lmap layer $keepout_layers {expr {$layer in $covered ? [continue] : $layer}}]
    verdict keepout_routing [expr {$missing eq {}}] "layers without an obstruction: [join $missing { }]"

    set inside {}
    lassign $keepout x0 y0 x1 y1
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend inside [$inst getName]
        }
    }
    verdict keepout_cells [expr {$inside eq {}}] "[llength $inside] instances inside [lrange $inside 0 2]"

    set bump_file [open $top_out/bumps.csv]
    gets $bump_file
    set bumps 0
    set pads_inside {}
    set half [expr {$bump_pad_um / 2.0 * $dbu}]
    while {[gets $bump_file line] >= 0} {
        lassign [split $line ,] column row net layer x y
        incr bumps
        set x [expr {$x * $dbu}]
        set y [expr {$y * $dbu}]
        lassign $keepout x0 y0 x1 y1
        if {$x + $half > $x0 && $x - $half < $x1 && $y + $half > $y0 && $y - $half < $y1} {
            lappend pads_inside "$column,$row"
        }
        if {$net ne [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]} {
            lappend pads_inside "$column,$row wrong net"
        }
        set die [$block getDieArea]
        if {$x - $half < [$die xMin] || $x + $half > [$die xMax] || $y - $half < [$die yMin] || $y + $half > [$die yMax]} {
            lappend pads_inside "$column,$row off the outline"
        }
    }
    close $bump_file
    verdict keepout_bumps [expr {$bumps > 0 && $pads_inside eq {}}] \
        "$bumps bumps, [llength $pads_inside] faults [lrange $pads_inside 0 3]"

    # Pins by edge
    set wrong_edge {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set edge [expr {[string match "res_*" $name] ? [$die xMax] : [$die xMin]}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] != $edge && [$box xMax] != $edge} {
                    lappend wrong_edge $name
                }
            }
        }
    }
    verdict top_pin_edges [expr {$wrong_edge eq {}}] \
        "[llength $wrong_edge] pins off their edge (results east, all others west) [lrange $wrong_edge 0 3]"

    check_spares $block $top_spare_clusters $top_spare_reach_um $top_spare_regions
    check_revision $block
    finish
}

# ==============================================================================
# Flow settings
# ==============================================================================
set signal_top [lindex [split $signal_layers -] end]
verdict settings_layers \
    [expr {$signal_top eq "M5" && $signal_top_layer eq "M5" && $supply_top_layer eq "M6"}] \
    "signals $signal_layers, supply to $supply_top_layer"
verdict settings_target \
    [expr {$target_util_pct == 53.0 && $scan_chain_count == 4}] \
    "utilization $target_util_pct%, $scan_chain_count scan chains"

# ==============================================================================
# Starting utilization, from the floorplan
# ==============================================================================
read_def $floorplan_def
set block [ord::get_db_block]
set core  [$block getCoreArea]
set used  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set util [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
verdict utilization [expr {abs($util - $target_util_pct) <= $util_tolerance_pct}] \
    [format "%.2f%% of the core, target %.1f +- %.1f" $util $target_util_pct $util_tolerance_pct]
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict near_square [expr {abs($aspect - 1.0) <= 0.05}] \
    [format "%.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
odb::dbChip_destroy [[ord::get_db] getChip]

# ==============================================================================
# Placed design
# ==============================================================================
read_def $placed_def
set block [ord::get_db_block]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set off_edge {}
set bad_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] != [$die yMin]} {
                lappend off_edge [$bterm getName]
            }
            if {[[$box getTechLayer] getName] ni {M4 M5}} {
                lappend bad_layer [$bterm getName]
            }
        }
    }
}
verdict pins_south_edge [expr {$off_edge eq {}}] \
    "$signal_pins signal pins, [llength $off_edge] off the south edge [lrange $off_edge 0 4]"
verdict pin_layers [expr {$bad_layer eq {}}] \
    "[llength $bad_layer] pins off M4 and M5 [lrange $bad_layer 0 4]"

set clock_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
verdict clock_pin_middle [expr {$clock_offset <= 1.0}] [format "%.3f um from the middle" $clock_offset]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The macro pins sit on M4 tracks when a macro's origin is on the M4 pitch
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set macro_count 0
set bad_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}
        || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]
        || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]
        || ![$inst isFixed] || [$box yMin] % $m4_pitch != 0} {
        lappend bad_macros "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
}
verdict macros [expr {$macro_count == 12 && $bad_macros eq {}}] \
    "$macro_count macros, [llength $bad_macros] not R0 or MY, fixed, inside and on the M4 tracks [lrange $bad_macros 0 2]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
# Every supply pin on its net, and M4 to M5 vias on both nets over each macro
set unsupplied {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {$unsupplied eq {}}] \
    "[llength $unsupplied] supply pins off their net [lrange $unsupplied 0 2]"

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getName] [$inst getBBox]
    }
}
set macro_vias [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"
                || [[[$sbox getBlockVia] getBottomLayer] getName] ne "M4"} {
                continue
            }
            lassign [$sbox getViaXY] x y
            foreach {name box} $macro_boxes {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    dict incr macro_vias "$name [$net getName]"
                }
            }
        }
    }
}
set unfed {}
foreach {name box} $macro_boxes {
    foreach net {VDD VSS} {
        if {![dict exists $macro_vias "$name $net"]} {
            lappend unfed "$name $net"
        }
    }
}
verdict macro_supplies [expr {$unfed eq {} && [dict size $macro_vias] > 0}] \
    "[dict size $macro_vias] macro supplies fed from M5, [llength $unfed] without a via [lrange $unfed 0 1]"

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Every site of every row within the kit's reach of a tap in the same row
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}
set reach [expr {round($tap_reach_um * $dbu)}]
set untapped {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set xs  {}
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [lsort -integer [dict get $taps_by_row [$box yMin]]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend xs $x
            }
        }
    }
    if {$xs eq {}} {
        lappend untapped [$row getName]
        continue
    }
    set worst [expr {max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end])}]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set worst [expr {max($worst, ($right - $left) / 2)}]
    }
    if {$worst > $reach} {
        lappend untapped [$row getName]
    }
}
verdict taps [expr {$untapped eq {}}] \
    "[llength [$block getRows]] rows, [llength $untapped] with a site beyond $tap_reach_um um of a tap [lrange $untapped 0 3]"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
set signal_above {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[layer_number [[$shape getTechLayer] getName]] > [layer_number M5]} {
                lappend signal_above [$net getName]
                break
            }
        }
    }
}
set supply_above {}
set supply_top 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set level [$layer getRoutingLevel]
            set supply_top [expr {max($supply_top, $level)}]
            if {$level > [layer_number M6]} {
                lappend supply_above [$net getName]
            }
        }
    }
}
verdict signal_layers [expr {$signal_above eq {}}] "[llength $signal_above] signal nets above M5"
verdict supply_layers [expr {$supply_above eq {} && $supply_top == [layer_number M6]}] \
    "supply grid tops out at routing level $supply_top"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The next flop of a chain may sit behind buffers, inverters or delay cells
# that repair added: cells with one input and one output are passed through.
proc pass_through {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return NULL
    }
    set inputs  0
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  {incr inputs}
            OUTPUT {lappend outputs [$mterm getName]}
        }
    }
    if {$inputs != 1 || [llength $outputs] != 1} {
        return NULL
    }
    return [[$inst findITerm [lindex $outputs 0]] getNet]
}

proc sink_flop {net} {
    set nets [list $net]
    while {$nets ne {}} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            set next [pass_through $inst]
            if {$next ne "NULL"} {
                lappend nets $next
            }
        }
    }
    return NULL
}

proc reaches_port {net port} {
    set nets [list $net]
    while {$nets ne {}} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$port getNet] eq $net} {
            return 1
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [set next [pass_through $inst]] ne "NULL"} {
                lappend nets $next
            }
        }
    }
    return 0
}

set chain_lengths {}
set chain_faults {}
set seen [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_port  [$block findBTerm "${scan_in_port}\[$chain\]"]
    set out_port [$block findBTerm "${scan_out_port}\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        lappend chain_lengths 0
        continue
    }
    set net    [$in_port getNet]
    set length 0
    set last   NULL
    while {[set flop [sink_flop $net]] ne "NULL"} {
        if {[dict exists $seen [$flop getName]]} {
            lappend chain_faults "chain $chain loops at [$flop getName]"
            break
        }
        dict set seen [$flop getName] $chain
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {$net eq "NULL" || ![reaches_port $net $out_port]} {
        lappend chain_faults "chain $chain does not reach ${scan_out_port}\[$chain\]"
    }
    if {$last ne "NULL"} {
        foreach pattern $scan_sync_first_stage {
            if {[string match $pattern [string map {\\ {}} [$last getName]]]} {
                lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
            }
        }
    }
    lappend chain_lengths $length
}

set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        continue
    }
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $seen [$inst getName]]} {
            lappend unchained [$inst getName]
        }
    }
    if {[string match "DFF*" [[$inst getMaster] getName]]} {
        lappend unchained "[$inst getName] (not a scan flop)"
    }
}
set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
verdict scan_chains [expr {$chain_faults eq {} && $unchained eq {}}] \
    "$scan_flops scan flops, [llength $unchained] outside the chains, faults: [join [lrange $chain_faults 0 3] {; }]"
verdict scan_balance [expr {$spread <= 1}] "lengths [join $chain_lengths { }]"

check_spares $block $spare_clusters $spare_reach_um $spare_regions

finish
