# ==============================================================================
# scan_enable_tree.tcl: top scan enable buffer tree by location
# ==============================================================================

# The functional constraints hold scan_en by case analysis, so repair leaves
# its net alone. One leaf buffer drives each tile of loads, the engines'
# scan_en pins and the clock gates included, and one trunk buffer each
# group of leaves along the spine.
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set tile  [expr {round($top_scan_en_tile_um * $dbu)}]
set scan_enable_net [[$block findBTerm $top_scan_en] getNet]

set tiles [dict create]
foreach iterm [$scan_enable_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $iterm $x $y]
}

proc sta_pin {iterm} {
    return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "name == [[$iterm getMTerm] getName]"]
}

# ------------------------------------------------------------------------------
# Leaf buffers
# ------------------------------------------------------------------------------
set groups [dict create]
set leaf_count 0
foreach key [lsort [dict keys $tiles]] {
    set x_sum 0
    set y_sum 0
    set pins {}
    foreach load [dict get $tiles $key] {
        lassign $load iterm x y
        incr x_sum $x
        incr y_sum $y
        lappend pins [sta_pin $iterm]
    }
    set count    [llength $pins]
    set location [list [expr {double($x_sum) / $count / $dbu}] [expr {double($y_sum) / $count / $dbu}]]
    set buffer   [insert_buffer -buffer_cell $top_scan_en_leaf -load_pins $pins -location $location \
        -buffer_name scan_en_leaf_$leaf_count -net_name scan_en_leaf_$leaf_count]
    dict lappend groups [expr {[lindex $key 0] / 5}] [list $buffer $location]
    incr leaf_count
}

# ------------------------------------------------------------------------------
# Trunk buffers
# ------------------------------------------------------------------------------
set trunk_count 0
foreach group [lsort -integer [dict keys $groups]] {
    set pins  {}
    set x_sum 0.0
    set y_sum 0.0
    foreach leaf [dict get $groups $group] {
        lassign $leaf buffer location
        lappend pins [get_pins -of_objects $buffer -filter "direction == input"]
        set x_sum [expr {$x_sum + [lindex $location 0]}]
        set y_sum [expr {$y_sum + [lindex $location 1]}]
    }
    set location [list [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}]]
    insert_buffer -buffer_cell $top_scan_en_trunk -load_pins $pins -location $location \
        -buffer_name scan_en_trunk_$trunk_count -net_name scan_en_trunk_$trunk_count
    incr trunk_count
}
puts "scan enable tree: $trunk_count trunk and $leaf_count leaf buffers"
