# ==============================================================================
# settings.tcl: top layout settings by flow stage
# ==============================================================================

source flow/engine/settings.tcl

# ==============================================================================
# Inputs and outputs
# ==============================================================================
set top_netlist    [setting_from_env TOP_NETLIST build/barisal_lvd/synth/barisal_lvd.v]
set top_sdc        [setting_from_env TOP_SDC constraints/barisal_lvd.func.sdc]
set top_shift_sdc  [setting_from_env TOP_SHIFT_SDC constraints/barisal_lvd.shift.sdc]
set top_out        [setting_from_env TOP_OUT build/barisal_lvd]
set top_reports    $top_out/reports
# The engine's views are copied here in one step, so that every stage of
# the top reads the same abstract, timing and layout.
set engine_views   [setting_from_env ENGINE_VIEWS $top_out/engine]
set engine_lef     [setting_from_env ENGINE_LEF $engine_views/lvd_engine.lef]
set engine_gds     [setting_from_env ENGINE_GDS $engine_views/lvd_engine.gds]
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
set row_inset_um        0.54
set keepout_layers      {M1 M2 M3 M4 M5 M6 M7 M8 M9}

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
# Timing
# ==============================================================================
# Placement times the slow corner. The tree and later stages add the fast
# corner for hold. Each corner reads the engine view of the same corner.
set top_corners         {slow}
set top_setup_margin_ps 10
set top_hold_margin_ps  8

# ==============================================================================
# Power grid
# ==============================================================================
# Rails and the M5 and M6 straps serve the bay, the spine and the short
# strips. M7 crosses the engines and lands on their M6 pins. M8 and M9 carry
# power only and are as wide and dense as their rules allow.
set top_rail_um            0.018
set top_m5_width_um        0.12
set top_m5_spacing_um      0.072
set top_m5_pitch_um        5.4
set top_m6_width_um        0.288
set top_m6_spacing_um      0.096
set top_m6_pitch_um        5.4
set top_m7_width_um        0.6
set top_m7_spacing_um      0.3
set top_m7_pitch_um        1.8
set top_mesh_width_um      2.0
set top_mesh_pitch_um      6.0
set pin_band_um            1.08
set top_m67_cut_pitch      {0.34 0.08}
set top_m89_cut_pitch      0.114

# Feed points are taken on the straps under a 16 um window of each 20 um pad
set bump_window_um         16.0
set bump_rows_um           {-6.0 0.0 6.0}

# ==============================================================================
# Placement
# ==============================================================================
set top_place_density   0.55
set top_max_wire_um     120
set top_dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# ==============================================================================
# Spare cells
# ==============================================================================
# The engine's cluster mix serves the top too. Fourteen clusters are 2% of
# the top's placed cells.
set top_spare_clusters  14
set top_spare_reach_um  50.0
set top_spare_regions   {spine bay}
set revision_ties       {u_revision.*u_tie}
set revision_opposite   {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}

# ==============================================================================
# Scan
# ==============================================================================
# Chains 0 to 31 run through the engines, with core_clk flops of the top in
# front of each. The top adds two core_clk chains and one pclk chain. tck
# flops stay off chains, and no chain ends on a synchronizer's first stage.
set top_scan_chains        {32 core_clk 33 core_clk 34 pclk}
set top_scan_engine_domain core_clk
set top_scan_excluded      {tck}
set top_sync_first         {\.stage\[0\]}
set top_scan_map           {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set top_scan_en            scan_en
set top_scan_en_tile_um    12.0
set top_scan_en_leaf       BUFx4_ASAP7_75t_R
set top_scan_en_trunk      BUFx12f_ASAP7_75t_R

# ==============================================================================
# Clock tree
# ==============================================================================
set top_clock_root      BUFx16f_ASAP7_75t_R
set top_clock_buffers   {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set top_clock_skew_ps   30
set top_clock_slew_ps   60

# ==============================================================================
# Routing
# ==============================================================================
# Signals stay on M7 and below, and M8 and M9 carry power only
set top_signal_layers   M2-M7
set top_bottom_layer    M2
set top_top_layer       M7
set top_adjustment      0.15
