# ==============================================================================
# flat_timing.tcl: flat timing and clock tree across both levels
# ==============================================================================

source flow/engine/settings.tcl
set mode        [setting_from_env FLAT_MODE func]
set corner      [setting_from_env FLAT_CORNER SS]
set corner_name [dict get {SS slow TT typical FF fast} $corner]
set report_dir  [setting_from_env FLAT_OUT build/flat]/$mode/$corner
file mkdir $report_dir
set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The clock arcs of the ICG cells carry a when condition, and OpenSTA passes
# no edge through a gate whose enable or test enable is held high by case
# analysis. A run-time copy without the condition keeps those registers timed.
set liberty_copies $report_dir/liberty
file mkdir $liberty_copies
foreach liberty [corner_liberty $corner_name] {
    if {[string match *_SEQ_* $liberty]} {
        set source [open $liberty]
        set text [read $source]
        close $source
        set liberty $liberty_copies/[file tail $liberty]
        set copy [open $liberty w]
        puts -nonewline $copy [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
        close $copy
    }
    read_liberty $liberty
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
set top_netlist    [setting_from_env FLAT_TOP_NETLIST build/barisal_lvd/final/barisal_lvd.v]
set engine_netlist [setting_from_env FLAT_ENGINE_NETLIST build/lvd_engine/final/lvd_engine.v]
read_verilog $engine_netlist
read_verilog $top_netlist
link_design -hier barisal_lvd

set engines [get_cells -filter "ref_name == lvd_engine" *]
if {[llength $engines] == 0} {
    puts "flat_timing: FAIL $mode $corner (no lvd_engine instance in $top_netlist)"
    exit 1
}

# ASAP7 has one set of RC rules, so the top's single SPEF serves every corner
set top_spef    [setting_from_env FLAT_TOP_SPEF build/barisal_lvd/final/barisal_lvd.spef]
set engine_spef [setting_from_env FLAT_ENGINE_SPEF build/lvd_engine/views/lvd_engine_$corner_name.spef]
read_spef $top_spef
foreach engine $engines {
    read_spef -path [get_full_name $engine] $engine_spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set sdc_file [setting_from_env FLAT_SDC constraints/barisal_lvd.$mode.sdc]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The engine's SDC derates its typical-only SRAMs by 10%. The top's SDC never
# sees them, so the same derate is set here.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ------------------------------------------------------------------------------
# Parasitic annotation
# ------------------------------------------------------------------------------
# A driver whose net has no load has no wire, and the extractor writes no
# entry for it (unused adder carries). Every other missing driver counts.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
regexp {Found (\d+) unannotated} $annotation -> missing
regexp {Found (\d+) partially} $annotation -> partial
set listed 0
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
    incr listed
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend unannotated $pin_name
    }
}
if {$listed != $missing} {
    puts "flat_timing: FAIL $mode $corner (read $listed of $missing unannotated drivers from the report)"
    exit 1
}
set channel [open $report_dir/unannotated.txt w]
puts $channel [join $unannotated \n]
close $channel

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set setup_ps [sta::worst_slack_cmd max]
set hold_ps  [sta::worst_slack_cmd min]
set setup_ps [format %.1f [sta::time_sta_ui $setup_ps]]
set hold_ps  [format %.1f [sta::time_sta_ui $hold_ps]]

with_output_to_variable setup_paths { report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 1 }
with_output_to_variable hold_paths  { report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 1 }
foreach {name text} [list setup $setup_paths hold $hold_paths] {
    set channel [open $report_dir/$name.rpt w]
    puts $channel $text
    close $channel
}

# ------------------------------------------------------------------------------
# Clock tree by level
# ------------------------------------------------------------------------------
# Insertion delay at each engine's clock pin, and the latency of the rising
# edge at every flop, midway between its early and late arrival. Macros and
# clock gates are no sinks of the tree.
set clock_name core_clk
set levels {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[string match fake* [get_property $instance ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set level top
    regexp {^(u_engine_\d+)/} [get_full_name $pin] -> level
    dict lappend levels $level [expr {($early + $late) / 2.0}]
}

set top_latencies [dict get $levels top]
set top_mean      [expr {[tcl::mathop::+ {*}$top_latencies] / [llength $top_latencies]}]

# Columns: the engine's clock pin, its flops, the engine's own insertion
# from pin to flops, and the offset of its flops from the top's
set channel [open $report_dir/clock.txt w]
puts $channel "# $clock_name latency in ps, $mode mode, $corner"
puts $channel [format "%-12s %9s %9s %9s %9s %9s %9s %9s" level pin_early pin_late flop_min flop_mean flop_max inside offset]
set pin_means {}
set engine_means {}
foreach level [lsort [dict keys $levels]] {
    set latencies [dict get $levels $level]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set pin_early -
    set pin_late  -
    set inside    -
    if {$level ne "top"} {
        set clock_pin [get_pins $level/$clock_name]
        set pin_early [format %.1f [get_property $clock_pin arrival_min_rise]]
        set pin_late  [format %.1f [get_property $clock_pin arrival_max_rise]]
        set pin_mean  [expr {($pin_early + $pin_late) / 2.0}]
        set inside    [format %.1f [expr {$mean - $pin_mean}]]
        lappend pin_means $pin_mean
        lappend engine_means $mean
    }
    puts $channel [format "%-12s %9s %9s %9.1f %9.1f %9.1f %9s %9.1f" $level $pin_early $pin_late \
        [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies] $inside [expr {$mean - $top_mean}]]
}
close $channel

set engine_mean   [expr {[tcl::mathop::+ {*}$engine_means] / [llength $engine_means]}]
set pin_skew_ps   [format %.1f [expr {[tcl::mathfunc::max {*}$pin_means] - [tcl::mathfunc::min {*}$pin_means]}]]

with_output_to_variable skew_report { report_clock_skew -clock $clock_name -digits 1 }
set channel [open $report_dir/skew.rpt w]
puts $channel $skew_report
close $channel

# ------------------------------------------------------------------------------
# Slack at named pins
# ------------------------------------------------------------------------------
# FLAT_PINS names a file of pin patterns, one a line, or of net patterns
# after "net ". Each gets the worst setup and hold slack of the paths
# through what it matches, or "none" where no path runs through them.
proc worst_through {pins delay} {
    with_output_to_variable text {
        report_checks -through $pins -path_delay $delay -digits 1 -format end
    }
    set worst none
    foreach line [split $text \n] {
        if {[regexp {\s(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "none" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

set pin_list [setting_from_env FLAT_PINS ""]
if {$pin_list ne ""} {
    set source [open $pin_list]
    set patterns [split [string trim [read $source]] \n]
    close $source
    set channel [open $report_dir/pins.txt w]
    puts $channel [format "%-70s %5s %9s %9s" pattern matches setup_ps hold_ps]
    foreach pattern $patterns {
        if {$pattern eq "" || [string index $pattern 0] eq "#"} continue
        if {[regexp {^net (\S+)$} $pattern -> net_pattern]} {
            set pins [get_nets -quiet $net_pattern]
        } else {
            set pins [get_pins -quiet $pattern]
        }
        if {[llength $pins] == 0} {
            puts "flat_timing: FAIL $mode $corner (no pin matches $pattern)"
            exit 1
        }
        puts $channel [format "%-70s %5d %9s %9s" [string map {" " ":"} $pattern] [llength $pins] \
            [worst_through $pins max] [worst_through $pins min]]
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# The eight engines share one timing model, whose port budgets leave 30 ps
# between the top's tree and the engine's, so every engine clock pin must be
# reached within that spread.
set engine_skew_ps 30.0
set faults {}
if {$setup_ps < 0}                  { lappend faults "setup $setup_ps ps" }
if {$hold_ps < 0}                   { lappend faults "hold $hold_ps ps" }
if {[llength $unannotated]}         { lappend faults "[llength $unannotated] unannotated nets" }
if {$partial > 0}                   { lappend faults "$partial partly annotated nets" }
if {$pin_skew_ps > $engine_skew_ps} { lappend faults "engine pin skew $pin_skew_ps ps over $engine_skew_ps" }

set figures [format "setup %s ps, hold %s ps, engines %d, unannotated %d, engine pin skew %s ps, top flop mean %.1f ps, engine flop mean %.1f ps" \
    $setup_ps $hold_ps [llength $engines] [llength $unannotated] $pin_skew_ps $top_mean $engine_mean]
if {[llength $faults]} {
    puts "flat_timing: FAIL $mode $corner, [join $faults {, }] ($figures)"
    exit 1
}
puts "flat_timing: PASS $mode $corner ($figures)"
