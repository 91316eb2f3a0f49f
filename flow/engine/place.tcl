# ==============================================================================
# place.tcl: engine global placement, scan stitching, detailed placement
# ==============================================================================

source flow/engine/settings.tcl
set checkpoint_db $out_dir/2_floorplan.odb
source flow/engine/read_design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The scan enable net is kept out of the placer's repair, which would give it
# an inverter tree of its own. Its tree is built by location after stitching.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets $scan_enable_port]

# ------------------------------------------------------------------------------
# Scan chains and scan enable tree
# ------------------------------------------------------------------------------
source flow/engine/scan_stitch.tcl
source flow/engine/scan_enable_tree.tcl

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
source flow/engine/spares.tcl

write_db  $out_dir/3_1_global.odb
write_def $out_dir/3_1_global.def

# ------------------------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------------------------
# Two rounds, because legalization moves the buffers of the nets that enter
# the survivor channels and leaves some slew to repair from the legal places.
foreach round {1 2} {
    estimate_parasitics -placement
    repair_design -max_wire_length $max_wire_um
    source flow/engine/region_adopt.tcl
    detailed_placement
}
check_placement -verbose

# New buffers join the supply nets
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/grid_placed_$net.rpt
}

write_db  $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v
