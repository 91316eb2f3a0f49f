# ==============================================================================
# read_design.tcl: engine libraries, netlist and constraints
# ==============================================================================

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach liberty [corner_liberty $corner] {
            read_liberty -corner $corner $liberty
        }
    }
} else {
    foreach liberty [corner_liberty $timing_corners] {
        read_liberty $liberty
    }
}

if {[info exists checkpoint_db]} {
    read_db $checkpoint_db
} else {
    read_verilog $netlist_file
    link_design $design_name
}
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $thread_count
file mkdir $out_dir $report_dir
