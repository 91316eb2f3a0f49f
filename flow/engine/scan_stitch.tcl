# ==============================================================================
# scan_stitch.tcl: four balanced scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]

proc port_net {block port_name} {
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

# A flop may end a chain unless it is a synchronizer's first stage or its
# output already drives a port.
proc may_end_chain {flop} {
    global scan_sync_first_stage
    set name [string map {\\ {}} [$flop getName]]
    foreach pattern $scan_sync_first_stage {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    set net [[$flop findITerm QN] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
}

# ------------------------------------------------------------------------------
# Scan flops and their places
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "only $flop_count scan flops"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Each chain takes one vertical strip of equal flop count. It climbs the west
# half of its strip and comes down the east half, so both of its ends lie
# near the scan pins on the south edge.
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    set strip [lrange $by_x $first $last]
    set half  [expr {[llength $strip] / 2}]
    set up    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $up $down] {lindex $entry 0}]

    # Swap the nearest flop that may end a chain into the last place
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[may_end_chain [lindex $order $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "chain $chain has no flop that may end it"
    }
    set tail  [lindex $order end]
    set order [lreplace $order end end [lindex $order $index]]
    set order [lreplace $order $index $index $tail]
    lappend chains $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
set chain 0
foreach order $chains {
    set previous_net [port_net $block "${scan_in_port}\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
    }

    # The RTL ties the scan outputs low until this point
    set out_port [$block findBTerm "${scan_out_port}\[$chain\]"]
    set tie_net  [$out_port getNet]
    $out_port disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0
        && [llength [$tie_net getITerms]] <= 1} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
    $out_port connect $previous_net
    puts "scan chain $chain: [llength $order] flops, ends at [[lindex $order end] getName]"
    incr chain
}
