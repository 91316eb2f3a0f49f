# ==============================================================================
# cts.tcl: top clock trees, timing repair and legalization
# ==============================================================================

source flow/top/settings.tcl
set top_stage_in 3_place
set top_corners  {slow fast}
source flow/top/read_design.tcl
set_routing_layers -signal $top_signal_layers
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The engines' clock pins are sinks whose own insertion delay, from their
# timing views, the core_clk tree is balanced against.
clock_tree_synthesis -root_buf $top_clock_root -buf_list $top_clock_buffers \
    -max_skew $top_clock_skew_ps -max_sink_slew $top_clock_slew_ps

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------
read_both_modes
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3 > $top_reports/4_cts_latency.rpt

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $top_setup_margin_ps
repair_timing -hold -hold_margin $top_hold_margin_ps
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_modes

write_db  $top_out/4_cts.odb
write_def $top_out/4_cts.def
