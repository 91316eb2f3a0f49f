# ==============================================================================
# settings.tcl: top floorplan settings
# ==============================================================================

source flow/engine/settings.tcl

# ==============================================================================
# Inputs and outputs
# ==============================================================================
set top_netlist    [setting_from_env TOP_NETLIST build/barisal_lvd/synth/barisal_lvd.v]
set top_sdc        [setting_from_env TOP_SDC ""]
set top_out        [setting_from_env TOP_OUT build/barisal_lvd]
set engine_lef     [setting_from_env ENGINE_LEF build/lvd_engine/lvd_engine.lef]
set top_name       barisal_lvd
set engine_master  lvd_engine

# ==============================================================================
# Floorplan
# ==============================================================================
# Widths west to east, upper row: margin, bay, four engines, margin.
# Lower row: engines 4 to 6, the keep-out gap, engine 7, flush east.
set edge_margin_um      5.0
set bay_width_um        55.0
set channel_um          10.0
set keepout_size_um     45.0
set keepout_gap_um      55.0
set top_x_step_um       0.432
set top_y_step_um       2.160
set engine_y_step_um    0.540
set short_row_um        14.0

# ==============================================================================
# Pins, as fractions of the edge from the south-west corner
# ==============================================================================
set top_pin_layer       M4
set top_pin_groups {
    scan    left  0.24 0.44 {scan_en scan_in* scan_out*}
    clock   left  0.46 0.54 {core_clk rst_n}
    llr     left  0.56 0.78 {llr_valid llr_ready llr_last llr_data* llr_desc*}
    apb     left  0.80 0.95 {pclk presetn psel penable pwrite paddr* pwdata* pstrb* pprot* prdata* pready pslverr}
    tap     left  0.96 0.99 {tck tms tdi tdo trst_n}
    result  right 0.30 0.70 {res_valid res_ready res_data*}
}

# ==============================================================================
# Bumps
# ==============================================================================
set bump_pitch_um       50.0
set bump_origin_um      25.0
set bump_pad_um         20.0
set bump_layer          M9

# ==============================================================================
# Routing
# ==============================================================================
set top_signal_layers   M2-M7
set keepout_layers      {M1 M2 M3 M4 M5 M6 M7 M8 M9}
