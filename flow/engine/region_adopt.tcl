# ==============================================================================
# region_adopt.tcl: new cells inside a pin region join it
# ==============================================================================

# Repair places its buffers where the loads are, inside the pin regions, but
# the legalizer moves any cell that is not a member out of a region. Cells
# that repair put inside a region become members before legalization.
set block   [ord::get_db_block]
set adopted 0
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
                incr adopted
                break
            }
        }
    }
}
puts "region adoption: $adopted cells"
