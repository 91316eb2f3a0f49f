# ==============================================================================
# pin_regions.tcl: macro input drivers kept at their pin edges
# ==============================================================================

# Routing layers below M6 are closed over a macro, and the placer's wire
# estimate does not see that. A driver placed beside the wrong macro reaches
# its pin only around the survivor block, so every macro input driver is
# confined to a region in front of its own pin edge.
set block    [ord::get_db_block]
set dbu      [[[ord::get_db] getTech] getDbUnitsPerMicron]
set assigned [dict create]

# Drivers of the inputs of the given cells that drive few other pins and
# belong to no region yet
proc new_drivers {cells} {
    global assigned pin_region_fanout
    set drivers {}
    foreach load $cells {
        foreach iterm [$load getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"
                || [$net getITermCount] > $pin_region_fanout + 1} {
                continue
            }
            foreach driver [$net getITerms] {
                set cell [$driver getInst]
                if {[$driver isOutputSignal] && ![[$cell getMaster] isBlock]
                    && ![dict exists $assigned [$cell getName]]} {
                    dict set assigned [$cell getName] 1
                    lappend drivers $cell
                }
            }
        }
    }
    return $drivers
}

proc region_of {name cells x0 y0 x1 y1} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach cell $cells {
        $region addInst $cell
    }
    puts "region $name: [llength $cells] cells"
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set survivor [expr {[$master getName] eq $survivor_master}]
    set width [expr {round(($survivor ? $survivor_channel_um : $pin_region_um) * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set x0 [expr {[$box xMin] - $width}]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $width}]
    }
    set pin_drivers [new_drivers [list $inst]]
    region_of "pins_[$inst getName]" $pin_drivers $x0 [$box yMin] $x1 [$box yMax]

    # The row registers behind a survivor's pin drivers wait at the mouth of
    # its channel, half way between the ACS array and the pins, so that
    # neither cycle has to cross the whole detour round the survivor block.
    if {$survivor} {
        set top    [expr {[$box yMin] - round($macro_row_halo_um * $dbu)}]
        set bottom [expr {$top - round($survivor_mouth_um * $dbu)}]
        region_of "rows_[$inst getName]" [new_drivers $pin_drivers] $x0 $bottom [$box xMax] $top
    }
}
