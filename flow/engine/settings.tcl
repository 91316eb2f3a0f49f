# ==============================================================================
# settings.tcl: engine layout settings by flow stage
# ==============================================================================

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ==============================================================================
# Inputs and outputs
# ==============================================================================
set platform_dir            [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set netlist_file            [setting_from_env ENGINE_NETLIST build/lvd_engine/synth/lvd_engine.v]
set sdc_file                [setting_from_env ENGINE_SDC constraints/lvd_engine.func.sdc]
set out_dir                 [setting_from_env ENGINE_OUT build/lvd_engine]
set report_dir              $out_dir/reports
set design_name             lvd_engine
set thread_count            8

set tech_lef                $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs               [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters           {fakeram_256x128 fakeregfile_32x46 fakeram7_256x32}

# Placement times the slow corner alone. The clock tree and later stages
# load the fast corner too, for hold.
set liberty_dir             $platform_dir/lib/NLDM
set corner_tags             {slow SS typical TT fast FF}
set timing_corners          {slow}

proc corner_liberty {corner} {
    global liberty_dir corner_tags macro_masters
    set tag   [dict get $corner_tags $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend files $liberty_dir/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    # The macros have a typical view only, which serves every corner
    foreach macro $macro_masters {
        lappend files $liberty_dir/$macro.lib
    }
    return $files
}

# ==============================================================================
# Floorplan
# ==============================================================================
# The outline is derived for 53% by outline.tcl and frozen with the RTL.
set core_width_um           [setting_from_env ENGINE_WIDTH_UM  133.488]
set core_height_um          [setting_from_env ENGINE_HEIGHT_UM 131.760]
set target_util_pct         53.0
set util_tolerance_pct      1.0
set site_name               asap7sc7p5t

# Die sizes snap to the site and M5 track (0.432 um) and to eight rows,
# which also keeps the M4 tracks on the macro pins (2.16 um).
set width_step_um           0.432
set height_step_um          2.160

# ==============================================================================
# Macros
# ==============================================================================
set survivor_master         fakeram_256x128
set bank_master             fakeregfile_32x46
set softbuf_master          fakeram7_256x32
set survivor_channel_um     8.0
set bank_channel_um         30.0
set bank_gap_um             2.7
set macro_row_halo_um       1.08
set bank_pin_keepout_um     1.5
set bank_pin_strip_um       2.0
set bank_pin_density_pct    20
set pin_region_um           6.0
set pin_region_fanout       2
set survivor_mouth_um      10.0
set macro_x_step_um         0.054
set macro_y_step_um         0.048

# ==============================================================================
# Pins
# ==============================================================================
set pin_hor_layer           M4
set pin_ver_layer           M5
set clock_port              core_clk

# West to east along the south edge, as fractions of the width
set pin_groups              {
    load     0.08 0.26 {ld_valid ld_ready ld_last ld_data*}
    control  0.28 0.46 {rst_n bist_* res_list_acs*}
    scan     0.54 0.60 {scan_en scan_in* scan_out*}
    result   0.62 0.96 {res_valid res_ready res_data*}
}

# ==============================================================================
# Power grid
# ==============================================================================
set rail_width_um           0.018
set m5_strap_width_um       0.12
set m5_strap_spacing_um     0.072
set m5_strap_pitch_um       5.4
set bank_strap_pitch_um     1.35
set bank_strap_offset_um    1.0
set bank_strap_count        3
set m6_strap_width_um       0.288
set m6_strap_spacing_um     0.096
set m6_strap_pitch_um       2.7
set m6_strap_offset_um      0.513
set tap_master              TAPCELL_ASAP7_75t_R
set tap_distance_um         25
set tap_reach_um            30.0

# ==============================================================================
# Clock tree
# ==============================================================================
# Clock wires are estimated on M5, whose resistance is a third of the
# platform's default for clocks.
set clock_wire_layer        M5
set clock_root_buffer       BUFx12f_ASAP7_75t_R
set clock_buffers           {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_buffer_pattern    BUFx*_ASAP7_75t_R
set clock_max_skew          30
set clock_max_sink_slew     60
set macro_clock_pins        {clk rclk wclk}
set macro_clock_buffers     1
set macro_clock_buffer      BUFx8_ASAP7_75t_R
set macro_buffer_offset_um  1.5
set macro_clock_levels_up   3

# Repair margins in ps. Hold keeps a few ps for flat timing at the top.
set setup_margin_ps         10
set hold_margin_ps          5

# ==============================================================================
# Routing
# ==============================================================================
set signal_layers           M2-M5
set clock_layers            M2-M5
set signal_bottom_layer     M2
set signal_top_layer        M5
set supply_top_layer        M6

# Global routing holds back 10% of the tracks, not the platform's 25%, at
# which the mouths of the survivor channels overflowed. The detailed router
# closes what is left there.
set routing_adjustment      0.10

# Repair on extracted wires after routing, in ps
set eco_setup_margin_ps     5
set eco_hold_margin_ps      3

# ==============================================================================
# Fill
# ==============================================================================
# Each threshold flavour is filled with its own cells, whose implants match
set fill_cells {}
foreach vt {R L SL} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}

# ==============================================================================
# Placement
# ==============================================================================
set place_density           0.62
set max_wire_um             90
set dont_use_cells          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# ==============================================================================
# Spare cells
# ==============================================================================
# Forty cells a cluster, for the gate-level fixes that this logic makes
# likely. The library has no mux cell, so AO22 with a spare inverter on the
# select serves as a 2:1 mux. Both scan flop sizes in the design are there.
set spare_mix {
    NAND2x1_ASAP7_75t_R  nand2  6
    NOR2x1_ASAP7_75t_R   nor2   6
    INVx1_ASAP7_75t_R    inv1   4
    INVx2_ASAP7_75t_R    inv2   2
    AOI21x1_ASAP7_75t_R  aoi21  3
    OAI21x1_ASAP7_75t_R  oai21  3
    XOR2x1_ASAP7_75t_R   xor2   3
    AO22x1_ASAP7_75t_R   ao22   2
    BUFx2_ASAP7_75t_R    buf2   2
    BUFx4_ASAP7_75t_R    buf4   2
    SDFHx1_ASAP7_75t_R   sdfh1  4
    SDFHx2_ASAP7_75t_R   sdfh2  2
    ICGx1_ASAP7_75t_R    icg    1
}
set spare_tie_master        TIELOx1_ASAP7_75t_R
set spare_tie_fanout        12
set spare_rows              4

# Sixteen clusters are 2% of the engine's placed cells. Each register lies
# within the reach of one, measured from the cluster's centre.
set spare_clusters          16
set spare_reach_um          30.0
set spare_regions           {acs traceback control}
set spare_region_patterns   {
    acs        {u_trellis.* u_bmu.* u_startsel.*}
    traceback  {u_traceback.* u_crc.* u_survivor.*}
    control    {*}
}

# ==============================================================================
# Scan
# ==============================================================================
set scan_chain_count        4
set scan_enable_port        scan_en
set scan_in_port            scan_in
set scan_out_port           scan_out
set scan_flop_map           {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
# First stages of the synchronizers, which never end a chain
set scan_sync_first_stage   {*.stage\[0\]*}
set scan_en_tile_um         8.0
set scan_en_leaf_buffer     BUFx4_ASAP7_75t_R
set scan_en_trunk_buffer    BUFx12f_ASAP7_75t_R
