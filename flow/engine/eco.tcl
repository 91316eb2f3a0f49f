# ==============================================================================
# eco.tcl: engine repair on extracted wires, fill and final outputs
# ==============================================================================

source flow/engine/settings.tcl
set checkpoint_db      $out_dir/5_2_route.odb
set timing_corners     {slow fast}
set ::clock_tree_built 1
source flow/engine/read_design.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco.spef
read_spef $out_dir/5_3_eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $out_dir/5_3_eco.spef
repair_timing -setup -setup_margin $eco_setup_margin_ps
repair_timing -hold -hold_margin $eco_hold_margin_ps

# Only new and resized cells move in legalization, and every net on a cell
# that moved or changed loses its wires, so that the router takes it anew.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]
        && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer \
    -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final outputs
# ------------------------------------------------------------------------------
# The database and DEF are written before the final extraction, which would
# drop the router's patches.
set final_dir $out_dir/final
file mkdir $final_dir
write_db      $final_dir/$design_name.odb
write_def     $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v
write_sdc     $final_dir/$design_name.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_final.spef
read_spef $out_dir/5_3_final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
