# ==============================================================================
# floorplan.tcl: engine outline, macros, taps, grid and pins
# ==============================================================================

source flow/engine/settings.tcl
source flow/engine/read_design.tcl

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $core_width_um $core_height_um] \
    -core_area [list 0 0 $core_width_um $core_height_um]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
source flow/engine/scan_swap.tcl

# ------------------------------------------------------------------------------
# Macros and taps
# ------------------------------------------------------------------------------
source flow/engine/macros.tcl
source flow/engine/pin_regions.tcl
# The rows in the survivor channels are under 14 um wide. Their end caps are
# the kit's tap cell, which keeps every cell there within reach of a tap.
tapcell -distance $tap_distance_um \
    -tapcell_master $tap_master -endcap_master $tap_master

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
source flow/engine/pdn.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
source flow/engine/pins.tcl

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------
report_design_area
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}
write_db  $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
