# ==============================================================================
# read_design.tcl: top libraries, saved stage and constraints
# ==============================================================================

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $engine_lef

# The engine's Liberty must exist for every corner that is timed
proc engine_liberty {corner} {
    global engine_views engine_master
    set file $engine_views/${engine_master}_$corner.lib
    if {![file exists $file]} {
        error "no engine timing view for the $corner corner: $file"
    }
    return $file
}

if {[llength $top_corners] > 1} {
    define_corners {*}$top_corners
    foreach corner $top_corners {
        foreach liberty [corner_liberty $corner] {
            read_liberty -corner $corner $liberty
        }
        read_liberty -corner $corner [engine_liberty $corner]
    }
} else {
    foreach liberty [corner_liberty $top_corners] {
        read_liberty $liberty
    }
    read_liberty [engine_liberty $top_corners]
}

read_db $top_out/$top_stage_in.odb
read_sdc $top_sdc
source $platform_dir/setRC.tcl
set_dont_use $top_dont_use
set_thread_count $thread_count
file mkdir $top_reports

# ------------------------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------------------------
# Once the tree is built, the functional and shift constraints are timed as
# two modes with a scene for each corner, so that repair also sees hold on
# the chains, which functional mode leaves untimed.
proc read_both_modes {} {
    global top_sdc top_shift_sdc top_corners
    set ::clock_tree_built 1
    set_mode func
    read_sdc $top_sdc
    set_propagated_clock [all_clocks]
    read_sdc -mode shift $top_shift_sdc
    foreach corner $top_corners {
        define_scene shift_$corner -mode shift \
            -liberty [concat [corner_liberty $corner] [engine_liberty $corner]]
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}

proc report_modes {} {
    foreach mode {func shift} {
        set_mode $mode
        puts "mode $mode"
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        report_tns -digits 3
    }
    set_mode func
}
