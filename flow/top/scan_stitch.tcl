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

# A chain may end on a flop whose output drives no port and that is no
# synchronizer's first stage
proc may_end_chain {flop} {
    set net [[$flop findITerm QN] getNet]
    if {[regexp -- $::top_sync_first [string map {\\ {}} [$flop getName]]]} {
        return 0
    }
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

proc distance {entry x y} {
    return [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
}

# Of a list of flops, the one that a chain may end on is moved to the end
proc end_on_allowed {chain order} {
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
    return [lreplace $order $last $last $tail]
}

# ------------------------------------------------------------------------------
# Engine chains
# ------------------------------------------------------------------------------
# The other scan inputs feed the engines' chains. Each engine holds its
# share of flops, counted in its netlist.
# Placement may have buffered the long nets from the pins to the engines
proc engine_scan_input {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            return $iterm
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
            set found [engine_scan_input [[[$iterm getInst] findITerm Y] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

set engine_inputs [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || [dict exists $top_scan_chains $chain]} {
        continue
    }
    set iterm [engine_scan_input [$bterm getNet]]
    if {$iterm eq "NULL"} {
        error "scan_in\[$chain\] reaches no engine"
    }
    dict set engine_inputs $chain $iterm
}

set engine_block  [[[lindex [dict values $engine_inputs] 0] getInst] getMaster]
set engine_chains [llength [lsearch -all -glob [lmap mterm [$engine_block getMTerms] {$mterm getName}] "scan_in*"]]
set netlist_file  [open $engine_views/[$engine_block getName].v]
# The engine's spare flops stay off its chains
set engine_flops  [regexp -all {\mSDF[HL]x\d+_ASAP7_75t_\w+\s+(?!\s|spare_)} [read $netlist_file]]
close $netlist_file
set engine_chain_flops [expr {($engine_flops + $engine_chains - 1) / $engine_chains}]

# ------------------------------------------------------------------------------
# Chain balance
# ------------------------------------------------------------------------------
# Flops of the engines' domain go first in front of the engines' chains, so
# that every chain of that domain holds about the same count and the
# longest sets the shift time. The nearest flops to each engine's scan
# input are taken, and the chain ends beside it.
set orders     [dict create]
set domain     $top_scan_engine_domain
set pool       [dict get $by_domain $domain]
set own_chains [llength [dict get $chains_of $domain]]
set fronted    [dict size $engine_inputs]
set target     [expr {([llength $pool] + $fronted * $engine_chain_flops + $fronted + $own_chains - 1)
                      / ($fronted + $own_chains)}]
set front      [expr {max(0, $target - $engine_chain_flops)}]
puts "scan balance: $engine_chain_flops flops an engine chain, $front in front of each, $target a chain"

foreach chain [lsort -integer [dict keys $engine_inputs]] {
    lassign [[dict get $engine_inputs $chain] getAvgXY] found x y
    set ranked [lsort -integer -index 3 [lmap entry $pool {list {*}$entry [distance $entry $x $y]}]]
    set taken  [lrange $ranked 0 [expr {$front - 1}]]
    set pool   [lmap entry [lrange $ranked $front end] {lrange $entry 0 2}]
    set order  [lmap entry [lsort -integer -decreasing -index 3 $taken] {lindex $entry 0}]
    dict set orders $chain [end_on_allowed $chain $order]
}
dict set by_domain $domain $pool

# ------------------------------------------------------------------------------
# Top chains
# ------------------------------------------------------------------------------
# The flops of a domain are split by height into one band a chain. A chain
# runs east through the upper half of its band and back west through the
# lower half, so both ends lie near the scan pins on the west edge.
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
        dict set orders $chain [end_on_allowed $chain $order]
        incr index
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
dict for {chain order} $orders {
    set port_net [scan_port_net $block "scan_in\[$chain\]"]
    set previous $port_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    if {[dict exists $engine_inputs $chain]} {
        set engine_input [dict get $engine_inputs $chain]
        set old_net [$engine_input getNet]
        $engine_input disconnect
        remove_dead_driver $old_net
        $engine_input connect $previous
        puts "scan chain $chain: [llength $order] flops, then [[$engine_input getInst] getName]/[[$engine_input getMTerm] getName]"
        continue
    }

    # The RTL ties these scan outputs low until the chains exist
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net  [$out_port getNet]
    $out_port disconnect
    remove_dead_driver $tie_net
    $out_port connect $previous
    puts "scan chain $chain: [llength $order] flops, ends at [[lindex $order end] getName]"
}
