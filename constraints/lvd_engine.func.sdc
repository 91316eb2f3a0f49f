# ============================================================================
# lvd_engine.func.sdc: engine constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional mode, so the scan multiplexers pass data.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_max_transition 100 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Spine interface: load, result and BIST ports
# ----------------------------------------------------------------------------
# Every port is registered within a few micrometres of its pin, and the top
# registers the other end in the spine across the 10 um channel. The top's
# share of such a path at SS is about 60 ps of clock to output, 50 ps of
# buffer and 40 um of wire, and 30 ps of skew between the two trees, or
# 140 ps. The engine's share is a port buffer and a setup time, about 70 ps.
# The outside is given 60% of the period (667 ps), which leaves the engine
# 411 ps after uncertainty and keeps its port registers at the pins.
set spine_inputs  [get_ports {rst_n ld_valid ld_last ld_data* res_ready bist_start bist_mode bist_abort}]
set spine_outputs [get_ports {ld_ready res_valid res_data* res_list_acs* bist_busy bist_done bist_fail*}]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 667 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 667 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The scan pins carry no data outside shift, where they have budgets of their
# own. A bound of one period keeps their paths constrained without a budget.
set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_in*]
# The chain ends take the same bound of one period.
set_max_delay 1111 -ignore_clock_latency -to [get_ports scan_out*]

# A zero delay on the scan ports adds no budget, because the bound above
# replaces the setup check. It makes the first flop of each chain and the
# chain ends constrained in every timing tool, not only in those that take a
# set_max_delay alone as a constraint. The ports keep their hold check, which
# is the one that shift needs, so that the layout flow repairs it in this
# mode.
set_input_delay  {*}$outside 0 [get_ports scan_in*]
set_output_delay {*}$outside 0 [get_ports scan_out*]
