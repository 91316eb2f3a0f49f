# ==============================================================================
# scan_enable_tree.tcl: scan enable buffer tree by location
# ==============================================================================

# The functional constraints hold scan_en by case analysis, so the repair
# steps leave its net alone. Its tree is built here instead: one leaf buffer
# for each tile of flops, and one trunk buffer for each column of tiles.
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set tile  [expr {round($scan_en_tile_um * $dbu)}]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

set tiles [dict create]
foreach iterm [$scan_enable_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $iterm $x $y]
}

# ------------------------------------------------------------------------------
# Leaf buffers
# ------------------------------------------------------------------------------
set columns [dict create]
set leaf_count 0
foreach key [lsort [dict keys $tiles]] {
    set loads [dict get $tiles $key]
    set x_sum 0
    set y_sum 0
    set pins {}
    foreach load $loads {
        lassign $load iterm x y
        incr x_sum $x
        incr y_sum $y
        lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
    }
    set count [llength $loads]
    set location [list [expr {double($x_sum) / $count / $dbu}] [expr {double($y_sum) / $count / $dbu}]]
    set buffer [insert_buffer -buffer_cell $scan_en_leaf_buffer -load_pins $pins \
        -location $location -buffer_name scan_en_leaf_$leaf_count -net_name scan_en_leaf_$leaf_count]
    dict lappend columns [lindex $key 0] [list $buffer $location]
    incr leaf_count
}

# ------------------------------------------------------------------------------
# Trunk buffers
# ------------------------------------------------------------------------------
set trunk_count 0
foreach column [lsort -integer [dict keys $columns]] {
    set pins {}
    set x_sum 0.0
    set y_min 1e9
    foreach leaf [dict get $columns $column] {
        lassign $leaf buffer location
        lappend pins [get_pins -of_objects $buffer -filter "direction == input"]
        set x_sum [expr {$x_sum + [lindex $location 0]}]
        set y_min [expr {min($y_min, [lindex $location 1])}]
    }
    set location [list [expr {$x_sum / [llength $pins]}] $y_min]
    insert_buffer -buffer_cell $scan_en_trunk_buffer -load_pins $pins \
        -location $location -buffer_name scan_en_trunk_$trunk_count -net_name scan_en_trunk_$trunk_count
    incr trunk_count
}
puts "scan enable tree: $trunk_count trunk and $leaf_count leaf buffers"
