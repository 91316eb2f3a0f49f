# ==============================================================================
# metal_eco.tcl: change list edits for metal-only ECOs
# ==============================================================================

set eco_touched   [dict create]
set eco_spares    [dict create]
set eco_rebuffers {}
set eco_notes     {}
set eco_report    {}

proc eco_say {line} {
    global eco_report
    lappend eco_report $line
    puts "metal_eco: $line"
}

proc eco_note {line} {
    global eco_notes
    lappend eco_notes $line
    eco_say "note: $line"
}

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------
# One change a line, and '#' starts a comment:
#   net NAME                     (a new net, for a spare's output)
#   connect INST/PIN NET
#   disconnect INST/PIN
#   rebuffer NET SPARE_INV_A SPARE_INV_B
#   rebuffer densest
#   version id|idcode VALUE      (top only)
# Names are given as in the netlist, without escapes. No change adds,
# removes, resizes or moves a cell, and any other line is refused.
proc eco_read_changes {file} {
    set words_needed {net 2 connect 3 disconnect 2 version 3}
    set changes {}
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
        if {[llength $words] == 0} {
            continue
        }
        set command [lindex $words 0]
        if {$command eq "rebuffer"} {
            set fits [expr {[llength $words] == 4 || $words eq {rebuffer densest}}]
        } elseif {[dict exists $words_needed $command]} {
            set fits [expr {[llength $words] == [dict get $words_needed $command]}]
        } else {
            close $channel
            error "$file:$number: '$command' is no metal-only change"
        }
        if {!$fits} {
            close $channel
            error "$file:$number: cannot read '[string trim $line]'"
        }
        lappend changes [list $number {*}$words]
    }
    close $channel
    if {[llength $changes] == 0} {
        error "$file holds no change"
    }
    return $changes
}

# ------------------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------------------
# The database keeps the netlist's brackets escaped
proc eco_escaped {name} {
    string map {\[ \\\[ \] \\\]} $name
}

proc eco_plain {name} {
    string map {\\ {}} $name
}

proc eco_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [eco_escaped $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no instance $name: a metal-only change adds no cell"
}

proc eco_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [eco_escaped $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "no net $name"
}

proc eco_iterm {inst_pin} {
    set slash [string last / $inst_pin]
    if {$slash < 1} {
        error "'$inst_pin' is not INSTANCE/PIN"
    }
    set inst  [eco_inst [string range $inst_pin 0 [expr {$slash - 1}]]]
    set pin   [string range $inst_pin [expr {$slash + 1}] end]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[[$inst getMaster] getName] has no pin $pin"
    }
    return $iterm
}

proc eco_iterm_name {iterm} {
    return "[eco_plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# The timer takes the database's escaped names literally
proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_is_input {iterm} {
    expr {[[$iterm getMTerm] getIoType] eq "INPUT"
          && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

proc eco_is_output {iterm} {
    expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"
          && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

proc eco_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[eco_is_output $iterm]} {
            lappend drivers [eco_iterm_name $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [$bterm getName]
        }
    }
    return $drivers
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[eco_is_input $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_is_spare {inst} {
    regexp {^spare_[a-z]+_[0-9]+_} [$inst getName]
}

proc eco_is_tie_net {net} {
    regexp {^spare_[a-z]+_[0-9]+_tie_[0-9]+_net$} [$net getName]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# A net under dont_touch takes no connection, so its flag is cleared around
# the edit and set again.
proc eco_touch {net} {
    global eco_touched
    dict set eco_touched [$net getName] $net
}

proc eco_join {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    eco_touch $net
}

proc eco_part {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
    eco_touch $net
}

# A spare in use leaves its tie nets and its dont_touch, so that each input
# must then be connected by the change list.
proc eco_take_spare {inst} {
    global eco_spares
    set name [$inst getName]
    if {![eco_is_spare $inst] || [dict exists $eco_spares $name]} {
        return
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
        error "spare $name is not placed"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[eco_is_input $iterm] && $net ne "NULL" && [eco_is_tie_net $net]} {
            eco_part $iterm
        }
    }
    dict set eco_spares $name [list master [[$inst getMaster] getName] centre [eco_centre $inst]]
    eco_say "spare $name ([[$inst getMaster] getName]) taken off its tie nets"
}

proc eco_new_net {net_name} {
    set block [ord::get_db_block]
    if {[$block findNet $net_name] ne "NULL" || [$block findNet [eco_escaped $net_name]] ne "NULL"} {
        error "net $net_name exists already"
    }
    eco_touch [odb::dbNet_create $block [eco_escaped $net_name]]
    eco_say "new net $net_name"
}

proc eco_connect {inst_pin net_name} {
    set iterm [eco_iterm $inst_pin]
    set net   [eco_net $net_name]
    set inst  [$iterm getInst]
    if {[eco_is_spare $inst]} {
        eco_take_spare $inst
    } elseif {[$inst isDoNotTouch]} {
        error "$inst_pin belongs to a dont_touch cell"
    }
    if {[$iterm getNet] ne "NULL"} {
        error "$inst_pin is on [eco_plain [[$iterm getNet] getName]]: disconnect it first"
    }
    if {[eco_is_output $iterm] && [llength [eco_drivers $net]] > 0} {
        error "$net_name is already driven by [eco_drivers $net]"
    }
    eco_join $iterm $net
    eco_say "connect $inst_pin to $net_name"
}

proc eco_disconnect {inst_pin} {
    set iterm [eco_iterm $inst_pin]
    set inst  [$iterm getInst]
    if {[eco_is_spare $inst]} {
        eco_take_spare $inst
    } elseif {[$inst isDoNotTouch]} {
        error "$inst_pin belongs to a dont_touch cell"
    }
    if {[$iterm getNet] eq "NULL"} {
        eco_say "disconnect $inst_pin: already open"
        return
    }
    set net_name [eco_plain [[$iterm getNet] getName]]
    eco_part $iterm
    eco_say "disconnect $inst_pin from $net_name"
}

# ------------------------------------------------------------------------------
# Two spare inverters in series
# ------------------------------------------------------------------------------
proc eco_free_inverter {inst} {
    if {![eco_is_spare $inst] || ![string match INV* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[eco_is_output $iterm] && $net ne "NULL"} {
            return 0
        }
        if {[eco_is_input $iterm] && ($net eq "NULL" || ![eco_is_tie_net $net])} {
            return 0
        }
    }
    return 1
}

proc eco_rebuffer {net_name first_name second_name} {
    global eco_rebuffers
    set net    [eco_net $net_name]
    set first  [eco_inst $first_name]
    set second [eco_inst $second_name]
    foreach inst [list $first $second] {
        if {![eco_free_inverter $inst]} {
            error "[$inst getName] is no free spare inverter"
        }
    }
    if {[$net getBTermCount] > 0} {
        error "$net_name reaches a port, which stays on its net: choose another net"
    }
    if {[llength [eco_drivers $net]] != 1} {
        error "$net_name has drivers '[eco_drivers $net]', not one"
    }
    set loads [eco_loads $net]
    if {[llength $loads] == 0} {
        error "$net_name has no load"
    }
    set load_pins [lmap iterm $loads {eco_pin_name $iterm}]
    set driver    [lindex [eco_drivers $net] 0]
    set before    [eco_pin_slack $load_pins]

    set block [ord::get_db_block]
    set middle_name "[$first getName]_y"
    set end_name    "[$second getName]_y"
    foreach name [list $middle_name $end_name] {
        if {[$block findNet $name] ne "NULL"} {
            error "net $name exists already"
        }
    }
    eco_take_spare $first
    eco_take_spare $second
    set middle [odb::dbNet_create $block $middle_name]
    set end    [odb::dbNet_create $block $end_name]
    foreach iterm $loads {
        eco_part $iterm
        eco_join $iterm $end
    }
    eco_join [$first findITerm A] $net
    eco_join [$first findITerm Y] $middle
    eco_join [$second findITerm A] $middle
    eco_join [$second findITerm Y] $end

    set load_centres [lmap iterm $loads {eco_centre [$iterm getInst]}]
    set spread {}
    foreach inst [list $first $second] {
        set distances [lmap centre $load_centres {eco_distance [eco_centre $inst] $centre}]
        lappend spread [tcl::mathfunc::max {*}$distances]
        eco_say [format "spare %s: %.2f to %.2f um from the loads (%d)" [$inst getName] \
            [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances] [llength $loads]]
    }
    eco_say "rebuffer [eco_plain $net_name] (driver $driver) through [$first getName] and [$second getName]"
    eco_say "  loads [lmap pin $load_pins {eco_plain $pin}]"
    lappend eco_rebuffers [list net [eco_plain $net_name] driver $driver loads $load_pins \
        spares [list [$first getName] [$second getName]] farthest [tcl::mathfunc::max {*}$spread] \
        before $before]
}

# ------------------------------------------------------------------------------
# Densest region
# ------------------------------------------------------------------------------
# Logic density of square bins over the core: standard cell area, spares,
# fill, decap and taps left out, over the bin's area outside macros. Bins
# that macros cover more than half are skipped.
proc eco_densest_bin {bin_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set size  [expr {round($bin_um * $dbu)}]
    set x0    [$core xMin]
    set y0    [$core yMin]
    set columns [expr {int(ceil(double([$core xMax] - $x0) / $size))}]
    set rows    [expr {int(ceil(double([$core yMax] - $y0) / $size))}]
    array set used {}
    array set blocked {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[eco_is_spare $inst] || [string match {FILLER*} [$master getName]]
            || [string match {DECAP*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set first_column [expr {max(0, ([$box xMin] - $x0) / $size)}]
        set last_column  [expr {min($columns - 1, ([$box xMax] - 1 - $x0) / $size)}]
        set first_row    [expr {max(0, ([$box yMin] - $y0) / $size)}]
        set last_row     [expr {min($rows - 1, ([$box yMax] - 1 - $y0) / $size)}]
        for {set column $first_column} {$column <= $last_column} {incr column} {
            set left  [expr {max([$box xMin], $x0 + $column * $size)}]
            set right [expr {min([$box xMax], $x0 + ($column + 1) * $size)}]
            for {set row $first_row} {$row <= $last_row} {incr row} {
                set bottom [expr {max([$box yMin], $y0 + $row * $size)}]
                set top    [expr {min([$box yMax], $y0 + ($row + 1) * $size)}]
                set area   [expr {double($right - $left) * ($top - $bottom)}]
                if {[$master isBlock]} {
                    set blocked($column,$row) [expr {[info exists blocked($column,$row)] ? $blocked($column,$row) + $area : $area}]
                } else {
                    set used($column,$row) [expr {[info exists used($column,$row)] ? $used($column,$row) + $area : $area}]
                }
            }
        }
    }

    set best {}
    set best_density -1.0
    foreach key [array names used] {
        lassign [split $key ,] column row
        set left   [expr {$x0 + $column * $size}]
        set bottom [expr {$y0 + $row * $size}]
        set right  [expr {min([$core xMax], $left + $size)}]
        set top    [expr {min([$core yMax], $bottom + $size)}]
        set area   [expr {double($right - $left) * ($top - $bottom)}]
        set free   [expr {$area - ([info exists blocked($key)] ? $blocked($key) : 0.0)}]
        if {$free < 0.5 * $size * $size} {
            continue
        }
        set density [expr {$used($key) / $free}]
        if {$density > $best_density} {
            set best_density $density
            set best [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
                           [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
        }
    }
    return [list box $best density $best_density bins [expr {$columns * $rows}]]
}

# Spare clusters with their centres and free inverters
proc eco_clusters {} {
    set clusters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> cluster]} {
            continue
        }
        dict lappend clusters $cluster $inst
    }
    set result {}
    dict for {cluster insts} $clusters {
        set centres [lmap inst $insts {eco_centre $inst}]
        set x [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 0}]] / [llength $centres]}]
        set y [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 1}]] / [llength $centres]}]
        set free [lsort [lmap inst $insts {if {[eco_free_inverter $inst]} {$inst getName} else continue}]]
        lappend result [list $cluster [list $x $y] $free]
    }
    return $result
}

# Nets of the scan enable tree: the port's net and every net behind a
# buffer or inverter of it
proc eco_scan_enable_nets {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no scan enable port $port"
    }
    set nets [dict create]
    set queue [list [$bterm getNet]]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] 1
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[eco_is_output $output] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# A real signal net in a box: driven by a logic gate of the netlist inside
# it, with one to four loads and no port, macro, clock, scan enable, scan
# input or tie cell. Buffers and the cells that repair inserted are left
# out as drivers. The net with the most setup slack is taken, so that the
# two inverters and the detour to the cluster cannot break timing.
proc eco_pick_net {box scan_enable_port} {
    lassign $box left bottom right top
    set scan_enable [eco_scan_enable_nets $scan_enable_port]
    set best {}
    set best_slack -1e30
    set candidates 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[eco_is_spare $inst] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]
            || [$inst getSourceType] eq "TIMING"
            || [regexp {^(TIE|FILLER|DECAP|TAPCELL|BUF|HB)} $master_name]} {
            continue
        }
        lassign [eco_centre $inst] x y
        if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![eco_is_output $iterm] || $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]
                || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0
                || [dict exists $scan_enable [$net getName]]} {
                continue
            }
            set loads [eco_loads $net]
            if {[llength $loads] < 1 || [llength $loads] > 4} {
                continue
            }
            set usable 1
            foreach load $loads {
                set load_inst [$load getInst]
                if {[[$load_inst getMaster] isBlock] || [eco_is_spare $load_inst]
                    || [[$load getMTerm] getName] in {SE SI}
                    || [get_property [get_pins [eco_pin_name $load]] is_clock]} {
                    set usable 0
                    break
                }
            }
            set driver_pin [get_pins [eco_pin_name $iterm]]
            if {!$usable || [get_property $driver_pin is_clock]} {
                continue
            }
            set slack [get_property $driver_pin slack_max]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                continue
            }
            incr candidates
            if {$slack > $best_slack} {
                set best_slack $slack
                set best [$net getName]
            }
        }
    }
    if {$best eq ""} {
        error "no net in the densest bin can be rebuffered"
    }
    return [list net $best slack $best_slack candidates $candidates]
}

# The densest bin, its nearest cluster that still has two free inverters,
# and the net inside the bin with the most setup slack
proc eco_rebuffer_densest {bin_um scan_enable_port reach_um} {
    set bin [eco_densest_bin $bin_um]
    set box [dict get $bin box]
    set middle [list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] \
                     [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]]
    eco_say [format "densest bin of %d at %.2f %.2f to %.2f %.2f um: %.1f%% of its free area" \
        [dict get $bin bins] {*}$box [expr {100.0 * [dict get $bin density]}]]

    set clusters [lsort -real -index 1 [lmap cluster [eco_clusters] \
        {list [lindex $cluster 0] [eco_distance [lindex $cluster 1] $middle] [lindex $cluster 2]}]]
    set chosen {}
    foreach cluster $clusters {
        lassign $cluster name distance free
        if {[llength $free] >= 2} {
            set chosen $cluster
            break
        }
        eco_note [format "cluster %s, %.2f um away, has %d free inverters" $name $distance [llength $free]]
    }
    if {$chosen eq ""} {
        error "no cluster has two free inverters"
    }
    lassign $chosen cluster distance free
    eco_say [format "nearest cluster %s, centre %.2f um from the bin's centre" $cluster $distance]
    if {$distance > $reach_um} {
        eco_note [format "cluster %s lies beyond the %.0f um reach of the bin" $cluster $reach_um]
    }

    set pick [eco_pick_net $box $scan_enable_port]
    eco_say [format "net %s of %d candidates, setup slack %.1f ps at its driver" \
        [eco_plain [dict get $pick net]] [dict get $pick candidates] [dict get $pick slack]]
    eco_rebuffer [eco_plain [dict get $pick net]] [lindex $free 0] [lindex $free 1]
}

# ------------------------------------------------------------------------------
# Revision bits
# ------------------------------------------------------------------------------
# Each bit is a tie cell and its opposite beside it. The bit's value is that
# of whichever of the two drives its loads, and a change moves every load
# onto the other cell.
proc eco_version {field value_text revision_fields} {
    if {![dict exists $revision_fields $field]} {
        error "no revision field '$field' at this level"
    }
    lassign [dict get $revision_fields $field] prefix width
    if {[scan $value_text %i value] != 1 || $value < 0 || $value >= (1 << $width)} {
        error "version $field $value_text does not fit in $width bits"
    }
    set block [ord::get_db_block]
    set changed 0
    set old_value 0
    for {set bit 0} {$bit < $width} {incr bit} {
        set pair {}
        foreach branch {g_high g_low} {
            set base [$block findInst "$prefix$bit.$branch.u_tie"]
            if {$base ne "NULL"} {
                set pair [list $base [$block findInst "[$base getName]_opposite"]]
            }
        }
        if {[llength $pair] != 2 || [lindex $pair 1] eq "NULL"} {
            error "bit $bit of $field has no tie cell pair"
        }
        set driving {}
        foreach inst $pair {
            foreach iterm [$inst getITerms] {
                if {[eco_is_output $iterm] && [$iterm getNet] ne "NULL"
                    && [llength [eco_loads [$iterm getNet]]] > 0} {
                    lappend driving $inst $iterm
                }
            }
        }
        if {[llength $driving] != 2} {
            error "bit $bit of $field: [expr {[llength $driving] / 2}] of its tie cells drive loads, not one"
        }
        lassign $driving driver driver_iterm
        set current [string match TIEHI* [[$driver getMaster] getName]]
        set old_value [expr {$old_value | ($current << $bit)}]
        if {$current == (($value >> $bit) & 1)} {
            continue
        }

        set other [lindex $pair [expr {[lindex $pair 0] eq $driver}]]
        foreach iterm [$other getITerms] {
            if {[eco_is_output $iterm]} {
                set other_iterm $iterm
            }
        }
        foreach inst $pair {
            $inst setDoNotTouch 0
        }
        set target [$other_iterm getNet]
        if {$target eq "NULL"} {
            set target [odb::dbNet_create $block "[$other getName]_net"]
            eco_join $other_iterm $target
        }
        set source [$driver_iterm getNet]
        set loads  [eco_loads $source]
        foreach iterm $loads {
            eco_part $iterm
            eco_join $iterm $target
        }
        eco_touch $source
        foreach inst $pair {
            $inst setDoNotTouch 1
        }
        eco_say "version $field bit $bit: loads moved from [$driver getName] to [$other getName]: [llength $loads]"
        incr changed
    }
    eco_say [format "version %s: 0x%X to 0x%X, bits changed: %d" $field $old_value $value $changed]
}

# ------------------------------------------------------------------------------
# Guards
# ------------------------------------------------------------------------------
# Every cell's master, place, orientation and status, fill included
proc eco_cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc eco_compare_cells {before after} {
    set faults {}
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            lappend faults "removed $name"
        } elseif {[dict get $after $name] ne $cell} {
            lappend faults "changed $name: $cell to [dict get $after $name]"
        }
    }
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            lappend faults "added $name"
        }
    }
    return $faults
}

# Length and extent of each net's wire, to count what the router changed
proc eco_wire_snapshot {} {
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        if {$box eq "NULL"} {
            dict set wires [$net getName] [list [$wire getLength]]
        } else {
            dict set wires [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $wires
}

proc eco_changed_wires {before after} {
    set changed {}
    dict for {name wire} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $wire} {
            lappend changed $name
        }
    }
    dict for {name wire} $before {
        if {![dict exists $after $name]} {
            lappend changed $name
        }
    }
    return [lsort -unique $changed]
}

# Every input of a cell that was edited is connected, and every touched net
# that has loads has exactly one driver.
proc eco_check_connections {} {
    global eco_touched eco_spares
    set faults {}
    set cells [dict create]
    dict for {name net} $eco_touched {
        set loads [eco_loads $net]
        set drivers [eco_drivers $net]
        if {[llength $loads] > 0 && [llength $drivers] != 1} {
            lappend faults "net [eco_plain $name] has [llength $drivers] drivers"
        }
        foreach iterm [$net getITerms] {
            dict set cells [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    foreach name [dict keys $eco_spares] {
        dict set cells $name [eco_inst $name]
    }
    dict for {name inst} $cells {
        foreach iterm [$inst getITerms] {
            if {[eco_is_input $iterm] && [$iterm getNet] eq "NULL"} {
                lappend faults "input [eco_iterm_name $iterm] is open"
            }
        }
    }
    return $faults
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Extracted parasitics, then worst setup and hold slack and the total
# negative setup slack of each scene, a corner in a mode, in the SDC's
# time unit (ps)
proc eco_extracted_timing {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
    set result {}
    foreach scene [sta::get_scenes] {
        dict set result [$scene name] [list \
            setup     [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            hold      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            hold_tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    return $result
}

# Worst setup and hold slack over some pins
proc eco_pin_slack {pins} {
    set setup 1e30
    set hold  1e30
    foreach name $pins {
        set pin [get_pins $name]
        foreach {kind property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && $slack < [set $kind]} {
                set $kind $slack
            }
        }
    }
    return [list setup $setup hold $hold]
}

proc eco_slack_text {value} {
    if {abs($value) > 1e6} {
        return "none"
    }
    format %.1f $value
}

# ------------------------------------------------------------------------------
# Whole stage
# ------------------------------------------------------------------------------
# Edits inside an incremental global route, new wires for every touched
# net, the detailed route, then checks and outputs. The options hold the
# level's names, layers and limits.
proc eco_run {options} {
    global eco_touched eco_spares eco_rebuffers eco_notes
    set started [clock milliseconds]
    set out   [dict get $options out]
    set name  [dict get $options design]
    set reach [dict get $options reach_um]
    file mkdir $out $out/reports

    set changes [eco_read_changes [dict get $options changes]]
    eco_say "start [dict get $options start], [llength $changes] changes from [dict get $options changes]"
    set before_cells [eco_cell_snapshot]
    set before_wires [eco_wire_snapshot]
    set before [eco_extracted_timing [dict get $options rules] $out/start.spef]

    # Edits
    set edit_start [clock milliseconds]
    global_route -start_incremental
    foreach change $changes {
        set arguments [lassign $change number command]
        switch -- $command {
            net        { eco_new_net {*}$arguments }
            connect    { eco_connect {*}$arguments }
            disconnect { eco_disconnect {*}$arguments }
            version    { eco_version {*}$arguments [dict get $options revision_fields] }
            rebuffer {
                if {$arguments eq "densest"} {
                    eco_rebuffer_densest [dict get $options bin_um] [dict get $options scan_enable] $reach
                } else {
                    eco_rebuffer {*}$arguments
                }
            }
        }
    }
    set faults [eco_check_connections]
    if {[llength $faults] > 0} {
        error "the changes leave faults:\n  [join $faults "\n  "]"
    }

    # Routing
    set route_start [clock milliseconds]
    dict for {net_name net} $eco_touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer [dict get $options bottom_layer] \
        -top_routing_layer [dict get $options top_layer] \
        -output_drc $out/reports/metal_eco_drc.rpt -verbose 1
    set route_end [clock milliseconds]

    # Checks
    set faults [eco_compare_cells $before_cells [eco_cell_snapshot]]
    dict for {net_name net} $eco_touched {
        if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
            lappend faults "net [eco_plain $net_name] is not routed"
        }
    }
    if {[llength $faults] > 0} {
        error "not a metal-only result:\n  [join [lrange $faults 0 19] "\n  "]"
    }
    set violations 0
    set drc_report $out/reports/metal_eco_drc.rpt
    if {[file exists $drc_report] && [file size $drc_report] > 0} {
        set channel [open $drc_report]
        set violations [regexp -all -line {violation type} [read $channel]]
        close $channel
        if {$violations == 0} {
            error "$drc_report is not empty, but no violation could be read from it"
        }
    }
    set antennas [check_antennas -report_file $out/reports/metal_eco_antenna.rpt]
    set rerouted [eco_changed_wires $before_wires [eco_wire_snapshot]]

    # Outputs, written before the extraction, which would drop the router's
    # patches
    write_db      $out/$name.odb
    write_def     $out/$name.def
    write_verilog $out/$name.v
    write_sdc     $out/$name.sdc
    set after [eco_extracted_timing [dict get $options rules] $out/$name.spef]
    set finished [clock milliseconds]

    # Report
    eco_say "nets touched: [dict size $eco_touched]"
    foreach net_name [lsort [dict keys $eco_touched]] {
        eco_say "  [eco_plain $net_name]"
    }
    set moved [lmap net_name $rerouted {if {[dict exists $eco_touched $net_name]} continue else {eco_plain $net_name}}]
    eco_say "nets whose wires changed: [llength $rerouted], [llength $moved] of them untouched by the changes"
    foreach net_name $moved {
        eco_say "  [eco_plain $net_name]"
    }
    eco_say "spares used: [dict size $eco_spares]"
    dict for {spare_name spare} $eco_spares {
        set others {}
        foreach iterm [[eco_inst $spare_name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne [$iterm getInst]} {
                    lappend others [eco_distance [dict get $spare centre] [eco_centre [$other getInst]]]
                }
            }
        }
        if {[llength $others] == 0} {
            eco_note "spare $spare_name is on no net with other cells"
            continue
        }
        eco_say [format "  %s (%s) at %.2f %.2f um: %.2f to %.2f um from the other pins on its nets (%d)" \
            $spare_name [dict get $spare master] {*}[dict get $spare centre] \
            [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] [llength $others]]
    }
    foreach rebuffer $eco_rebuffers {
        if {[dict get $rebuffer farthest] > $reach} {
            eco_note [format "the spares on %s lie %.1f um from a load, beyond the %.0f um reach" \
                [dict get $rebuffer net] [dict get $rebuffer farthest] $reach]
        }
    }
    eco_say "router violations: $violations, antenna violations: $antennas"
    eco_say "cells added, removed, resized or moved: none of [dict size $before_cells]"

    eco_say [format "%-12s %9s %9s %9s %9s %9s %9s" "slack (ps)" setup "" hold "" "setup tns" ""]
    eco_say [format "%-12s %9s %9s %9s %9s %9s %9s" scene before after before after before after]
    dict for {scene b} $before {
        set a [dict get $after $scene]
        eco_say [format "%-12s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $scene \
            [dict get $b setup] [dict get $a setup] [dict get $b hold] [dict get $a hold] \
            [dict get $b setup_tns] [dict get $a setup_tns]]
    }
    foreach rebuffer $eco_rebuffers {
        set b [dict get $rebuffer before]
        set a [eco_pin_slack [dict get $rebuffer loads]]
        eco_say [format "%-12s %9s %9s %9s %9s  at the loads of %s" loads \
            [eco_slack_text [dict get $b setup]] [eco_slack_text [dict get $a setup]] \
            [eco_slack_text [dict get $b hold]] [eco_slack_text [dict get $a hold]] [dict get $rebuffer net]]
    }
    eco_say [format "run time %.1f s: edits %.1f s, routing %.1f s" \
        [expr {($finished - $started) / 1000.0}] [expr {($route_start - $edit_start) / 1000.0}] \
        [expr {($route_end - $route_start) / 1000.0}]]
    eco_say "notes: [llength $eco_notes]"

    global eco_report
    set channel [open $out/reports/metal_eco.txt w]
    puts $channel [join $eco_report \n]
    close $channel
    if {$violations > 0} {
        error "the detailed route left $violations violations"
    }
}
