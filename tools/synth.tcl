# ============================================================================
# synth.tcl: gatesyn synthesis of one level
# ============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first because the first library sets the units
# (ps and fF). The SRAM macros are typical views in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

foreach macro {fakeram7_256x32 fakeram_256x128 fakeregfile_32x46} {
    read_liberty $lib_dir/$macro.lib
}

foreach block_lib [setting SYNTH_BLOCK_LIBS] {
    read_liberty $block_lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops are swapped in after
# the floorplan. The weakest and fractional-drive cells are barred as in
# placement, for pin access.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp33_ASAP7*}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal registers are
# not merged, so that the equivalence and RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set list_file [open [setting SYNTH_FILES]]
set sources [split [string trim [read $list_file]] "\n"]
close $list_file

set read_options [list -top $top]
foreach word [setting SYNTH_PARAMS] {
    lappend read_options -parameter $word
}
foreach module [setting SYNTH_BLACKBOX] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources
link_design $top

# An always-enabled clock gate would be dropped without this, and a revision
# bit would become a shared constant.
set_dont_touch [get_cells -hierarchical *u_icg]
set revision_ties [get_cells -quiet -hierarchical *u_revision*u_tie]
if {[llength $revision_ties] > 0} {
    set_dont_touch $revision_ties
}

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# A later release builds its operators as the released synthesis did, so
# that the new netlist stays close enough to the released layout to prove.
set build_options [list -effort medium -stages $out/stages]
set like [setting SYNTH_LIKE]
if {$like ne ""} {
    lappend build_options -like $like
}
synthesize {*}$build_options

write_netlist $out/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
report_choices > $out/choices.txt
