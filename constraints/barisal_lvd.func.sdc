# ============================================================================
# barisal_lvd.func.sdc: top constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1111  [get_ports core_clk]
create_clock -name pclk     -period 5000  [get_ports pclk]
create_clock -name tck      -period 40000 [get_ports tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional mode, so the scan multiplexers pass data.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0  [all_outputs]
set_load 10.0 [get_ports {res_valid res_data*}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The three clocks are asynchronous. Every crossing passes a synchronizer, or
# a held word whose enable is synchronized, so only the wire is bounded, to
# the core_clk period, and hold across the crossing is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk]     -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck]      -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks pclk]     -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks tck]      -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and presetn enter their domains as data of two-flop synchronizers.
# Only the wire to the first stage is bounded, to one period of the domain.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# LLR stream and results (core_clk)
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set llr_inputs [get_ports {llr_valid llr_data* llr_desc* llr_last}]
set_input_delay  {*}$core_outside -max 445 $llr_inputs
set_input_delay  {*}$core_outside -min 0   $llr_inputs
set_output_delay {*}$core_outside -max 445 [get_ports llr_ready]
set_output_delay {*}$core_outside -min 0   [get_ports llr_ready]

set_input_delay  {*}$core_outside -max 611 [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports res_ready]
set_output_delay {*}$core_outside -max 611 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {res_valid res_data*}]

# ----------------------------------------------------------------------------
# APB (pclk)
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {psel penable pwrite paddr* pwdata* pstrb* pprot*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay  {*}$apb_outside -max 2500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# TAP (tck)
# ----------------------------------------------------------------------------
# tdo is launched on the rising edge of tck, so the 20 ns output budget
# leaves half a period inside. trst_n clears the TAP's flops asynchronously
# and comes from the same tester as tms, so it takes the same budget, and its
# recovery and removal are timed against tck.
set tap_outside [at_mean_arrival tck]

set_input_delay  {*}$tap_outside -max 20000 [get_ports {tms tdi trst_n}]
set_input_delay  {*}$tap_outside -min 0     [get_ports {tms tdi trst_n}]
set_output_delay {*}$tap_outside -max 20000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0     [get_ports tdo]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The scan pins carry no data outside shift, where they have budgets of their
# own. A bound of one core_clk period keeps their paths constrained without a
# budget.
set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1111 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
