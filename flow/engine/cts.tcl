# ==============================================================================
# cts.tcl: engine clock tree, timing repair and legalization
# ==============================================================================

source flow/engine/settings.tcl
set checkpoint_db  $out_dir/3_place.odb
set timing_corners {slow fast}
source flow/engine/read_design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# Input buffers
# ------------------------------------------------------------------------------
# Inputs whose first cell is logic get a buffer of their own, and scan_en
# keeps its tree, since buffer_ports leaves out ports under case analysis.
buffer_ports -inputs

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder gives the macros a tree of their own, skewed by over
# 250 ps against the registers, with slow edges at the survivors. Their clock
# pins leave the net while the tree is built and get buffers of their own
# afterwards.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$macro_clock_buffers && $net ne "NULL"
            && [[$iterm getMTerm] getName] in $macro_clock_pins} {
            lappend macro_clocks [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew

# Leaf nets are the clock nets that reach register clock pins
proc clock_leaves {root_name} {
    set block  [ord::get_db_block]
    set leaves {}
    set queue  [list [$block findNet $root_name]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match $::clock_buffer_pattern $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each macro gets a clock buffer of its own, fed from the net that lies the
# set number of levels above the leaf net nearest to it. A leaf net alone
# would drag a long wire to the survivors' pins, which sit at the closed end
# of their channels, and clock them several hundred ps late. A late macro
# clock costs hold buffers on every write bit, because each fakeram input
# needs 50 ps of hold.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set macro_pins [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    dict lappend macro_pins [[$iterm getInst] getName] $entry
}

set macro_buffer_count 0
dict for {macro_name entries} $macro_pins {
    lassign [lindex $entries 0] iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set inst [$block findInst $macro_name]
    set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]

    # A survivor's pins lie at the closed end of its channel, which is
    # reached from the mouth only, so the source is sought there.
    set source_x $pin_x
    set source_y $pin_y
    if {[[$inst getMaster] getName] eq $survivor_master} {
        set source_y [[$inst getBBox] yMin]
    }
    set best ""
    set best_distance 1e18
    foreach net [clock_leaves $root_name] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        set best [$block findNet $root_name]
    }

    # Climb from the leaf net towards the root by the set number of levels
    for {set level 0} {$level < $macro_clock_levels_up} {incr level} {
        set driver [$best getFirstOutput]
        if {$driver eq "NULL" || ![string match $clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set best [[[$driver getInst] findITerm A] getNet]
    }

    set pins {}
    foreach entry $entries {
        lassign $entry iterm
        $iterm connect $best
        lappend pins [get_pins -of_objects [get_cells $macro_name] \
            -filter "name == [[$iterm getMTerm] getName]"]
    }
    set location [list [expr {double($source_x) / $dbu + $side * $macro_buffer_offset_um}] \
                       [expr {double($source_y) / $dbu + $macro_buffer_offset_um}]]
    set region_name pins_$macro_name

    # The survivor channels have no M5 straps, and a clock buffer in one
    # dropped over 1% of the supply. A survivor's buffer stands under the
    # macro's first columns instead, among the row registers.
    if {[[$inst getMaster] getName] eq $survivor_master} {
        set location [list [expr {double($source_x) / $dbu - $side * $macro_buffer_offset_um}] \
                           [expr {double($source_y) / $dbu - $macro_row_halo_um - $macro_buffer_offset_um}]]
        set region_name rows_$macro_name
    }
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins -location $location \
        -buffer_name clkbuf_macro_$macro_buffer_count -net_name clknet_macro_$macro_buffer_count]

    # The buffer joins the region it stands in, or legalization pushes it out
    set buffer [sta::sta_to_db_inst $buffer]
    set region [$block findRegion $region_name]
    if {$region ne "NULL"} {
        $region addInst $buffer
    }
    $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    puts "macro clock: $macro_name from [$best getName]"
    incr macro_buffer_count
}

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
detailed_placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
repair_design
source flow/engine/region_adopt.tcl
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db  $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
