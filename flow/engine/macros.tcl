# ==============================================================================
# macros.tcl: engine macro placement by master name
# ==============================================================================

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {$found eq {}} {
        error "no instance of $master_name in the netlist"
    }
    return [lsort -dictionary -command {apply {{a b} {
        string compare [$a getName] [$b getName]}}} $found]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] \
                 [expr {double([$master getHeight]) / $dbu}]]
}

proc place_engine_macro {inst x y orient} {
    global macro_x_step_um macro_y_step_um
    set x [snap_down $x $macro_x_step_um]
    set y [snap_down $y $macro_y_step_um]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

# ------------------------------------------------------------------------------
# Survivor memory, north-east, pins facing west into their own channels
# ------------------------------------------------------------------------------
lassign [master_size $survivor_master] survivor_w survivor_h
set survivors [macros_of $survivor_master]
set survivor_y [expr {$core_height_um - $survivor_h}]
set survivor_x [expr {$core_width_um - $survivor_w}]
set survivor_channels {}
foreach inst [lreverse $survivors] {
    lassign [place_engine_macro $inst $survivor_x $survivor_y R0] x y
    lappend survivor_channels [list [expr {$x - $survivor_channel_um}] \
        [expr {$y - $macro_row_halo_um}] $x $core_height_um]
    set survivor_x [expr {$x - $survivor_channel_um - $survivor_w}]
}

# ------------------------------------------------------------------------------
# Metric banks, two columns of four around the ACS array
# ------------------------------------------------------------------------------
# West column mirrored so that both columns face the channel between them.
# Routing layers below M6 are closed over a macro, so the gaps between banks
# let the decision bus cross the east column to the survivor channels.
lassign [master_size $bank_master] bank_w bank_h
set banks [macros_of $bank_master]
set bank_east_x [expr {$bank_w + $bank_channel_um}]
set bank_index 0
foreach inst $banks {
    set row [expr {$bank_index % 4}]
    set y   [expr {$core_height_um - ($row + 1) * $bank_h - $row * $bank_gap_um}]
    if {$bank_index < 4} {
        place_engine_macro $inst 0 $y MY
    } else {
        place_engine_macro $inst $bank_east_x $y R0
    }
    incr bank_index
}
set bank_bottom [expr {$core_height_um - 4 * $bank_h - 3 * $bank_gap_um}]

# ------------------------------------------------------------------------------
# Soft buffer, under the west bank column beside the load ports
# ------------------------------------------------------------------------------
foreach inst [macros_of $softbuf_master] {
    place_engine_macro $inst 0 0 MY
}

# ------------------------------------------------------------------------------
# Halos and pin strips
# ------------------------------------------------------------------------------
set dbu  [[[ord::get_db] getTech] getDbUnitsPerMicron]
set halo [expr {round($macro_row_halo_um * $dbu)}]
foreach inst [concat $survivors $banks [macros_of $softbuf_master]] {
    $inst setHalo $halo $halo $halo $halo 0
}

# The strips in front of the bank pins are kept sparse so that the pin
# escapes keep their tracks. They stop short of the end caps at the row
# ends, which the legalizer would otherwise report under a blockage.
lassign [master_size $tap_master] tap_w
set inset [expr {$macro_row_halo_um + $tap_w + 0.1}]
create_blockage -max_density $bank_pin_density_pct -region [list \
    [expr {$bank_w + $inset}] $bank_bottom \
    [expr {$bank_w + $inset + $bank_pin_strip_um}] $core_height_um]
create_blockage -max_density $bank_pin_density_pct -region [list \
    [expr {$bank_east_x - $inset - $bank_pin_strip_um}] $bank_bottom \
    [expr {$bank_east_x - $inset}] $core_height_um]
