# ==============================================================================
# scan_swap.tcl: top flops replaced by scan flops, by clock domain
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Clock domain of every flop
# ------------------------------------------------------------------------------
# Each clock port is followed through buffers, inverters and clock gates to
# the clock pins of the flops, so that a flop's domain is its clock port.
proc clock_sinks {port_name} {
    set block [ord::get_db_block]
    set sinks {}
    set seen  [dict create]
    set queue [list [[$block findBTerm $port_name] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential] && ![string match "ICG*" [$master getName]]} {
                lappend sinks $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $sinks
}

set flop_domain [dict create]
foreach port {core_clk pclk tck} {
    foreach inst [clock_sinks $port] {
        dict set flop_domain [$inst getName] $port
    }
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# SDFH has only QN, as the plain flops do, so each stage of a chain inverts.
set scan_enable_net [[$block findBTerm $top_scan_en] getNet]

set swapped [dict create core_clk 0 pclk 0]
set kept    [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match "ICG*" [$master getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $flop_domain $name]} {
        error "flop $name is on no clock port"
    }
    set domain [dict get $flop_domain $name]
    if {$domain in $top_scan_excluded} {
        dict incr kept "$domain flops"
        continue
    }

    set scan_name ""
    foreach {plain_cell scan_cell} $top_scan_map {
        if {[string match "${plain_cell}_*" [$master getName]]} {
            set scan_name [string map [list $plain_cell $scan_cell] [$master getName]]
        }
    }
    if {$scan_name eq ""} {
        error "$domain flop $name ([$master getName]) has no scan twin"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable_net
    dict incr swapped $domain
}

dict for {domain count} $swapped {
    puts "scan swap: $count $domain flops"
}
dict for {group count} $kept {
    puts "scan swap: $count $group kept off the chains"
}
