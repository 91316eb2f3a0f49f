# ==============================================================================
# spares.tcl: top spare cell clusters and revision tie cells
# ==============================================================================

source flow/common/spare_cells.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Revision bits
# ------------------------------------------------------------------------------
# Every revision tie cell gets the opposite tie cell beside it, output open,
# so that a metal-only change can move the bit's loads onto it.
set revision_count 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $revision_ties $name]} {
        continue
    }
    set master    [[$inst getMaster] getName]
    set opposite  [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $revision_opposite $master]] \
        "${name}_opposite"]
    lassign [$inst getLocation] x y
    $opposite setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $opposite setPlacementStatus PLACED
    $opposite setDoNotTouch 1
    $inst setDoNotTouch 1
    incr revision_count
}
if {$revision_count != 12} {
    error "found $revision_count revision tie cells, not 12"
}
puts "revision tie cells: $revision_count, each with its opposite"

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# The spine is the band between the engine rows. The bay lies west of the
# upper row and above the spine.
set die       [$block getDieArea]
set die_mid   [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_top [$die yMax]
set bay_east  [$die xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > $die_mid} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
        set bay_east  [expr {min($bay_east, [$box xMin])}]
    }
}
set spine_top_um [expr {double($spine_top) / $dbu}]
set bay_east_um  [expr {double($bay_east) / $dbu}]
puts [format "spare regions: spine below %.3f um, bay west of %.3f um above it" $spine_top_um $bay_east_um]

proc top_spare_region {register} {
    global spine_top_um bay_east_um
    if {[lindex $register 2] >= $spine_top_um && [lindex $register 1] < $bay_east_um} {
        return bay
    }
    return spine
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Spare flops keep their clock pins on a tie cell, off the clock tree, as in
# the engine.
insert_spare_clusters $block top_spare_region $top_spare_regions $top_spare_clusters \
    $top_reports/spares.txt
