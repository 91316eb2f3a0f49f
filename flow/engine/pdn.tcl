# ==============================================================================
# pdn.tcl: engine power grid, M1 to M6
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M6 carries power only and its straps are the engine's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width_um \
    -spacing $m6_strap_spacing_um -pitch $m6_strap_pitch_um -offset $m6_strap_offset_um \
    -extend_to_boundary

# M5 straps stay out of the strips in front of the macro pins, where the pin
# escapes turn onto M5, so they are laid band by band between the strips.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set strap_gaps {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box   [$inst getBBox]
    set strip [expr {[[$inst getMaster] getName] eq $survivor_master
                     ? $survivor_channel_um : $bank_pin_keepout_um}]
    if {[$inst getOrient] eq "R0"} {
        set edge [expr {double([$box xMin]) / $dbu}]
        lappend strap_gaps [list [expr {$edge - $strip}] [expr {$edge + 0.2}]]
    } else {
        set edge [expr {double([$box xMax]) / $dbu}]
        lappend strap_gaps [list [expr {$edge - 0.2}] [expr {$edge + $strip}]]
    }
}
set strap_gaps [lsort -real -index 0 $strap_gaps]

# Each band keeps 0.3 um clear at both ends
set band_start 0.0
set band_clear 0.6
set strap_pair [expr {2 * $m5_strap_width_um + $m5_strap_spacing_um}]
foreach gap [concat $strap_gaps [list [list $core_width_um $core_width_um]]] {
    lassign $gap gap_start gap_end
    set band  [expr {$gap_start - $band_start}]
    set count [expr {int(($band - $strap_pair - $band_clear) / $m5_strap_pitch_um) + 1}]
    if {$band > $strap_pair + $band_clear} {
        set used   [expr {($count - 1) * $m5_strap_pitch_um + $strap_pair}]
        set offset [expr {$band_start + ($band - $used) / 2.0}]
        add_pdn_stripe -grid core -layer M5 -width $m5_strap_width_um \
            -spacing $m5_strap_spacing_um -pitch $m5_strap_pitch_um \
            -offset [format %.3f $offset] -number_of_straps $count \
            -snap_to_grid
    }
    set band_start [expr {max($band_start, $gap_end)}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Macro supply pins are M4 stripes across the whole macro, met by the M5 straps.
# A bank draws its current through the vias of the one strap pair that the
# core grid lays over it, which cost it 1.3% of drop. The banks get three
# pairs of their own instead, kept 1 um clear of the pin edge on either side.
define_pdn_grid -name banks -voltage_domains Core -macro -cells $bank_master \
    -orient {R0 MY} -halo [list $macro_row_halo_um $macro_row_halo_um]
add_pdn_stripe -grid banks -layer M5 -width $m5_strap_width_um \
    -spacing $m5_strap_spacing_um -pitch $bank_strap_pitch_um -offset $bank_strap_offset_um \
    -number_of_straps $bank_strap_count
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains Core -macro -default \
    -orient {R0 MY} -halo [list $macro_row_halo_um $macro_row_halo_um]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
