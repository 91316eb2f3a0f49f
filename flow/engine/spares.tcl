# ==============================================================================
# spares.tcl: engine spare cell clusters
# ==============================================================================

source flow/common/spare_cells.tcl

proc engine_spare_region {register} {
    global spare_region_patterns
    foreach {region patterns} $spare_region_patterns {
        foreach pattern $patterns {
            if {[string match $pattern [lindex $register 0]]} {
                return $region
            }
        }
    }
}

# Spare flops keep their clock pins on a tie cell, off the clock tree. A
# dont_touch flop on the tree stops the tree builder, and a flop on it
# would draw clock power for nothing. A fix that uses one moves its clock
# pin onto the nearest leaf net of the tree.
insert_spare_clusters [ord::get_db_block] engine_spare_region $spare_regions $spare_clusters \
    $report_dir/spares.txt

# New cells join the supply nets
global_connect
