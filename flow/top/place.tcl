# ==============================================================================
# place.tcl: top scan swap, placement and scan stitching
# ==============================================================================

source flow/top/settings.tcl
set top_stage_in 2_grid
source flow/top/read_design.tcl
set_routing_layers -signal $top_signal_layers

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
source flow/top/scan_swap.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The scan enable net stays out of the placer's repair and gets its own tree
# after stitching.
set_dont_touch [get_nets $top_scan_en]
global_placement -timing_driven -density $top_place_density
unset_dont_touch [get_nets $top_scan_en]

# ------------------------------------------------------------------------------
# Scan chains and scan enable tree
# ------------------------------------------------------------------------------
source flow/top/scan_stitch.tcl
source flow/top/scan_enable_tree.tcl

# ------------------------------------------------------------------------------
# Spare cells and revision tie cells
# ------------------------------------------------------------------------------
source flow/top/spares.tcl

write_db  $top_out/3_1_global.odb
write_def $top_out/3_1_global.def

# ------------------------------------------------------------------------------
# Port buffers, repair and detailed placement
# ------------------------------------------------------------------------------
buffer_ports
estimate_parasitics -placement
repair_design -max_wire_length $top_max_wire_um
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $top_reports/grid_placed_$net.rpt
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db      $top_out/3_place.odb
write_def     $top_out/3_place.def
write_verilog $top_out/3_place.v
