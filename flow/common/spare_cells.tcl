# ==============================================================================
# spare_cells.tcl: spare cell clusters placed near the registers
# ==============================================================================

# Registers as {name x y} in microns, spares left out
proc spare_registers {block} {
    set dbu [$block getDbUnitsPerMicron]
    set registers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match "spare_*" $name]} {
            continue
        }
        if {![string match "SDF*" [[$inst getMaster] getName]] && ![string match "DFF*" [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend registers [list [string map {\\ {}} $name] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $registers
}

proc spare_distance {point centre} {
    expr {abs([lindex $point 1] - [lindex $centre 0]) + abs([lindex $point 2] - [lindex $centre 1])}
}

proc spare_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Cluster centres over one region's registers, placed to keep the farthest
# register near. The first centre is the register nearest the region's
# median and each further one the register farthest from those chosen. Each
# round then moves every centre to the middle of its registers' spread
# under the Manhattan distance (the midpoint of x + y and of x - y), and the
# round with the smallest farthest distance is kept.
proc spare_centres {registers count} {
    set middle [list [spare_median [lmap r $registers {lindex $r 1}]] \
                     [spare_median [lmap r $registers {lindex $r 2}]]]
    set best ""
    foreach register $registers {
        set distance [spare_distance $register $middle]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set first [lrange $register 1 2]
        }
    }
    set centres [list $first]
    while {[llength $centres] < $count} {
        set farthest -1
        foreach register $registers {
            set nearest [spare_reach $register $centres]
            if {$nearest > $farthest} {
                set farthest $nearest
                set next [lrange $register 1 2]
            }
        }
        lappend centres $next
    }

    set best_centres $centres
    set best_reach [tcl::mathfunc::max {*}[lmap r $registers {spare_reach $r $centres}]]
    for {set round 0} {$round < 30} {incr round} {
        set members [lrepeat $count {}]
        foreach register $registers {
            set index [spare_nearest $register $centres]
            lset members $index end+1 $register
        }
        set moved {}
        for {set index 0} {$index < $count} {incr index} {
            set group [lindex $members $index]
            if {[llength $group] == 0} {
                lappend moved [lindex $centres $index]
                continue
            }
            set sums       [lmap r $group {expr {[lindex $r 1] + [lindex $r 2]}}]
            set differences [lmap r $group {expr {[lindex $r 1] - [lindex $r 2]}}]
            set u [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
            set v [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
            lappend moved [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
        set reach [tcl::mathfunc::max {*}[lmap r $registers {spare_reach $r $centres}]]
        if {$reach < $best_reach} {
            set best_reach   $reach
            set best_centres $centres
        }
    }
    return $best_centres
}

proc spare_reach {register centres} {
    tcl::mathfunc::min {*}[lmap c $centres {spare_distance $register $c}]
}

proc spare_nearest {register centres} {
    set best ""
    set index 0
    foreach centre $centres {
        set distance [spare_distance $register $centre]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    return $nearest
}

# Clusters for each region in proportion to its registers, by largest
# remainder, with at least one each
proc spare_shares {counts total} {
    set sum [tcl::mathop::+ {*}[dict values $counts]]
    set shares {}
    set remainders {}
    foreach {region count} $counts {
        set exact [expr {double($total) * $count / $sum}]
        set whole [expr {max(1, int($exact))}]
        dict set shares $region $whole
        lappend remainders [list $region [expr {$exact - int($exact)}]]
    }
    set left [expr {$total - [tcl::mathop::+ {*}[dict values $shares]]}]
    foreach entry [lsort -real -decreasing -index 1 $remainders] {
        if {$left <= 0} {
            break
        }
        dict incr shares [lindex $entry 0]
        incr left -1
    }
    return $shares
}

# One cluster: the mix packed in rows around a point, every input on a tie
# cell, outputs open, each cell dont_touch. Legalization settles the rows.
proc spare_cluster {block cluster x_um y_um} {
    global spare_mix spare_tie_master spare_tie_fanout spare_rows
    set db   [ord::get_db]
    set dbu  [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set cells {}
    foreach {master_name kind count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name not found"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $master "${cluster}_${kind}_$index"]
        }
    }

    set row_width 0
    foreach cell $cells {
        incr row_width [[lindex $cell 0] getWidth]
    }
    set row_width [expr {$row_width / $spare_rows}]
    set x0 [expr {round($x_um * $dbu) - $row_width / 2}]
    set y0 [expr {round($y_um * $dbu) - $spare_rows * $row_height / 2}]
    set x  $x0
    set row 0

    set tie_index 0
    set tie_loads $spare_tie_fanout
    set created {}
    set tie_nets {}
    foreach cell $cells {
        lassign $cell master name
        set inst [odb::dbInst_create $block $master $name]
        if {$x - $x0 > $row_width && $row < $spare_rows - 1} {
            set x $x0
            incr row
        }
        $inst setLocation $x [expr {$y0 + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]

        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$tie_loads >= $spare_tie_fanout} {
                set tie_name "${cluster}_tie_$tie_index"
                set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] $tie_name]
                $tie setLocation $x [expr {$y0 + $row * $row_height}]
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block "${tie_name}_net"]
                [$tie findITerm L] connect $tie_net
                lappend created $tie
                lappend tie_nets $tie_net
                incr tie_index
                set tie_loads 0
            }
            [$inst findITerm [$mterm getName]] connect $tie_net
            incr tie_loads
        }
        lappend created $inst
    }

    # Connections first, since a dont_touch cell or net takes none
    foreach inst $created {
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    return $created
}

# Spares of one level. The clusters are placed over all the level's
# registers to keep the farthest one near, and each is named after the
# region that holds most of the registers it serves. The region of a
# register comes from the level's own procedure.
proc insert_spare_clusters {block region_of regions cluster_count report_file} {
    set registers [spare_registers $block]
    foreach register $registers {
        set region [$region_of $register]
        if {$region ni $regions} {
            error "register [lindex $register 0] is in an unknown spare region '$region'"
        }
        dict set region_by_name [lindex $register 0] $region
    }
    set centres [spare_centres $registers $cluster_count]
    set members [lrepeat $cluster_count {}]
    foreach register $registers {
        set index [spare_nearest $register $centres]
        lset members $index end+1 $register
    }

    set report [open $report_file w]
    puts $report [format "%-18s %9s %9s %9s %9s" cluster registers reach_um x_um y_um]
    set anchors {}
    set inserted 0
    set serial {}
    foreach centre $centres group $members {
        set tally {}
        foreach region $regions {
            dict set tally $region 0
        }
        foreach register $group {
            dict incr tally [dict get $region_by_name [lindex $register 0]]
        }
        set region [lindex [lsort -integer -decreasing -stride 2 -index 1 $tally] 0]
        dict incr serial $region
        set cluster "spare_${region}_[expr {[dict get $serial $region] - 1}]"

        # The cluster sits on its nearest register, which keeps it off
        # macros and out of their halos.
        set anchor [lrange [lindex [lsort -real -index 0 [lmap r $group \
            {list [spare_distance $r $centre] [lindex $r 1] [lindex $r 2]}]] 0] 1 2]
        incr inserted [llength [spare_cluster $block $cluster {*}$anchor]]
        lappend anchors $anchor
        set reach [tcl::mathfunc::max {*}[lmap r $group {spare_distance $r $anchor}]]
        puts $report [format "%-18s %9d %9.2f %9.2f %9.2f" $cluster [llength $group] $reach {*}$anchor]
    }

    set farthest 0.0
    foreach register $registers {
        set reach [spare_reach $register $anchors]
        if {$reach > $farthest} {
            set farthest $reach
            set farthest_name [lindex $register 0]
        }
    }
    set summary [format "registers %d, clusters %d, spare and tie cells %d, farthest register %.2f um (%s)" \
        [llength $registers] [llength $anchors] $inserted $farthest $farthest_name]
    puts $report $summary
    close $report
    puts "spare cells: $summary"
}
