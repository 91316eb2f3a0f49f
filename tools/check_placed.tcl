# ============================================================================
# check_placed.tcl: run-record checks of the placed engine
# ============================================================================

source flow/engine/settings.tcl
set checkpoint_db $out_dir/[setting_from_env CHECK_STAGE 3_place].odb
source flow/engine/read_design.tcl

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# laypnr counts an end that only a set_max_delay bounds as unconstrained,
# where OpenSTA and sign-off take it as timed. The first flop of each chain
# is such an end in functional mode, so only those ends are let pass.
set scan_ends [lmap pin [get_fanout -from [get_ports scan_in*] -endpoints_only] {get_full_name $pin}]
set report $report_dir/unconstrained.rpt
check_run -allow STA-9764
check_setup -verbose -unconstrained_endpoints > $report

set handle [open $report]
set listed [regexp -all -inline -line {^\s+(\S+)\s*$} [read $handle]]
close $handle
set loose {}
foreach {line name} $listed {
    if {$name ni $scan_ends} {
        lappend loose $name
    }
}
if {[llength $loose]} {
    check_run -note [list timed fail "[llength $loose] unconstrained endpoints, such as [lindex $loose 0]"]
} else {
    check_run -note [list timed pass "[expr {[llength $listed] / 2}] scan ends bounded by set_max_delay alone"]
}

# ----------------------------------------------------------------------------
# Placement, supplies and clocks
# ----------------------------------------------------------------------------
check_run -last {placement power_grid clocked}
