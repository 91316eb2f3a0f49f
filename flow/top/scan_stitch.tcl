# ==============================================================================
# scan_stitch.tcl: top scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]

proc scan_port_net {block port_name} {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port_name}_net"]
        $bterm connect $net
    }
    return $net
}

# A chain may end on a flop whose output drives no port
proc may_end_chain {flop} {
    set net [[$flop findITerm QN] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
}

# A net left with no load loses its driver, back through the tie cell
proc remove_dead_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 1 || ([llength $iterms] == 1 && ![[lindex $iterms 0] isOutputSignal])} {
        return
    }
    set inputs {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_driver $input
    }
}

# ------------------------------------------------------------------------------
# Scan flops by domain
# ------------------------------------------------------------------------------
# The swap left every scan flop on one domain, found again here from the
# clock ports.
set by_domain [dict create]
foreach port {core_clk pclk} {
    foreach inst [clock_sinks $port] {
        if {[string match "SDF*" [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            dict lappend by_domain $port [list $inst $x $y]
        }
    }
}

set chains_of [dict create]
foreach {chain domain} $top_scan_chains {
    dict lappend chains_of $domain $chain
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# The flops of a domain are split by height into one band a chain. A chain
# runs east through the upper half of its band and back west through the
# lower half, so both ends lie near the scan pins on the west edge.
set orders [dict create]
dict for {domain chains} $chains_of {
    set flops [lsort -integer -index 2 [dict get $by_domain $domain]]
    set count [llength $flops]
    set share [llength $chains]
    set index 0
    foreach chain $chains {
        set band [lrange $flops [expr {$index * $count / $share}] [expr {($index + 1) * $count / $share - 1}]]
        set half [expr {[llength $band] / 2}]
        set back [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set out  [lsort -integer -index 1 [lrange $band $half end]]
        set order [lmap entry [concat $out $back] {lindex $entry 0}]

        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {[may_end_chain [lindex $order $last]]} {
                break
            }
        }
        if {$last < 0} {
            error "chain $chain has no flop that may end it"
        }
        set tail  [lindex $order end]
        set order [lreplace $order end end [lindex $order $last]]
        set order [lreplace $order $last $last $tail]
        dict set orders $chain $order
        incr index
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
dict for {chain order} $orders {
    set previous [scan_port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties these scan outputs low until the chains exist
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net  [$out_port getNet]
    $out_port disconnect
    remove_dead_driver $tie_net
    $out_port connect $previous
    puts "scan chain $chain: [llength $order] flops, ends at [[lindex $order end] getName]"
}
