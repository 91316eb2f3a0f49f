# ==============================================================================
# pins.tcl: engine pins on the south (spine) edge
# ==============================================================================

# Clock at the middle of the edge, fixed before the others are placed
place_pin -pin_name $clock_port -layer $pin_ver_layer \
    -location [list [expr {$core_width_um / 2.0}] 0] -force_to_die_boundary

foreach {group from to patterns} $pin_groups {
    set ports {}
    foreach pattern $patterns {
        lappend ports {*}[get_ports $pattern]
    }
    set begin [format %.2f [expr {$from * $core_width_um}]]
    set end   [format %.2f [expr {$to * $core_width_um}]]
    set_io_pin_constraint -pin_names $ports -region bottom:$begin-$end
}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
    -exclude left:* -exclude right:* -exclude top:* \
    -min_distance 2 -min_distance_in_tracks
