# ============================================================================
# barisal_lvd.shift.sdc: top constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pclk     -period 10000 [get_ports pclk]
create_clock -name tck      -period 10000 [get_ports tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift holds scan_en high, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The tester runs the three clocks apart in shift too. No chain crosses a
# domain, so the functional crossings are only bounded, to the shift period,
# and hold across them is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk]     -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tck]      -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks pclk]     -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks tck]      -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# ----------------------------------------------------------------------------
# Ports by domain
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival pclk]
set tap_outside  [at_mean_arrival tck]

set core_inputs  [get_ports {rst_n llr_valid llr_data* llr_desc* llr_last res_ready scan_en}]
set core_outputs [get_ports {llr_ready res_valid res_data*}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

set apb_inputs  [get_ports {presetn psel penable pwrite paddr* pwdata* pstrb* pprot*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

set_input_delay  {*}$tap_outside -max 4000 [get_ports {tms tdi trst_n}]
set_input_delay  {*}$tap_outside -min 0    [get_ports {tms tdi trst_n}]
set_output_delay {*}$tap_outside -max 4000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0    [get_ports tdo]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# One chain shifts on pclk and the others on core_clk. Every scan pin is
# timed against both clocks, so each chain is held to the clock it uses.
set_input_delay  {*}$core_outside -max 4000 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0    [get_ports scan_in*]
set_input_delay  {*}$apb_outside  -max 4000 [get_ports scan_in*] -add_delay
set_input_delay  {*}$apb_outside  -min 0    [get_ports scan_in*] -add_delay
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0    [get_ports scan_out*]
set_output_delay {*}$apb_outside  -max 4000 [get_ports scan_out*] -add_delay
set_output_delay {*}$apb_outside  -min 0    [get_ports scan_out*] -add_delay
