# ==============================================================================
# report.tcl: placed engine timing, area and congestion
# ==============================================================================

source flow/engine/settings.tcl
set stage         [setting_from_env ENGINE_STAGE 3_place]
set checkpoint_db $out_dir/$stage.odb
source flow/engine/read_design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Area and timing
# ------------------------------------------------------------------------------
set block       [ord::get_db_block]
set dbu         [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used_area   0.0
set macro_area  0.0
set cell_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cell_count
    }
}

set summary [open $report_dir/${stage}_summary.txt w]
foreach {label value} [list \
        "stage"                      $stage \
        "netlist"                    $netlist_file \
        "constraints"                $sdc_file \
        "instances (no macros)"      $cell_count \
        "macro area (um2)"           [format %.1f $macro_area] \
        "cells, taps, macros (um2)"  [format %.1f $used_area] \
        "core area (um2)"            [format %.1f $core_area] \
        "utilization (%)"            [format %.2f [expr {100.0 * $used_area / $core_area}]] \
        "setup worst slack (ns)"     [format %.3f [expr {[sta::worst_slack -max] / 1000.0}]] \
        "setup tns (ns)"             [format %.3f [expr {[sta::total_negative_slack -max] / 1000.0}]] \
        "setup failing endpoints"    [sta::endpoint_violation_count max]] {
    puts $summary [format "%-28s %s" $label $value]
}
close $summary

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/${stage}_setup_paths.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -format end -digits 3 > $report_dir/${stage}_setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/${stage}_electrical.rpt
report_cell_usage > $report_dir/${stage}_cells.rpt
check_setup -verbose > $report_dir/${stage}_check_setup.rpt

# ------------------------------------------------------------------------------
# Congestion estimate
# ------------------------------------------------------------------------------
# A global route of the placed cells, kept out of the saved database
global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/${stage}_congestion.rpt
puts [exec cat $report_dir/${stage}_summary.txt]
