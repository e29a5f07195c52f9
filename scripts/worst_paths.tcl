# Usage: openroad -exit -no_init scripts/worst_paths.tcl (FTNR_DB and
# FTNR_SPEF name a routed database and its parasitics, FTNR_REPORT the table
# to write; run in the platform's environment from the project root)
proc fail {message} {
    puts "worst-paths: FAIL, $message"
    exit 1
}
foreach name {FTNR_DB FTNR_SPEF FTNR_REPORT} {
    if {![info exists ::env($name)]} { fail "no $name" }
}
foreach file [list $::env(FTNR_DB) $::env(FTNR_SPEF)] {
    if {![file readable $file]} { fail "$file is missing" }
}

# DESIGN AT SS
if {[catch {source $::env(FTNR_ROOT)/flow/load_corners.tcl} message]} { fail "Liberty: $message" }
read_db $::env(FTNR_DB)
read_spef -corner slow $::env(FTNR_SPEF)
read_spef -corner fast $::env(FTNR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FTNR_ROOT)/constraints/ftnr_func.sdc
set_propagated_clock [all_clocks]

# TEN WORST SETUP PATHS
# The launch arrival is the clock latency at the launching register, the
# capture arrival that at the capturing one, both from the clock port. The
# start points come from the timer's summary of the same paths.
set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -scenes slow]
if {[llength $ends] < 10} { fail "[llength $ends] setup paths found" }
set rows {}
foreach end [lrange $ends 0 9] {
    lappend rows [list [get_full_name [[$end path] pin]] [sta::time_sta_ui [$end slack]] \
        [sta::time_sta_ui [$end target_clk_delay]]]
}

# The latest rising arrival at SS at a register's clock pin, from the
# timer's path tags. A start point that is a port has none.
proc clock_arrival {start} {
    set instance [file dirname $start]
    set pin [sta::find_pin $instance/CLK]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ slow \^max (clk|hclk) \^ \(clock prop\)} [$path tag]]} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    if {$latest eq ""} { fail "no clock arrival at $instance/CLK" }
    return $latest
}
set summary_file $::env(FTNR_REPORT).summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -scenes slow \
    -format summary > $summary_file
set starts [dict create]
foreach line [split [exec cat $summary_file] "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 4]]} {
        dict set starts [lindex $line 2] [lindex $line 0]
    }
}
set out [open $::env(FTNR_REPORT) w]
puts $out [format "%-4s %9s %9s %9s  %s" rank slack launch capture "startpoint -> endpoint"]
set rank 0
foreach row $rows {
    lassign $row endpoint slack capture
    incr rank
    if {![dict exists $starts $endpoint]} { fail "no start point for $endpoint in $summary_file" }
    set start [dict get $starts $endpoint]
    set launch [clock_arrival $start]
    puts $out [format "%-4d %9.1f %9s %9.1f  %s -> %s" $rank $slack \
        [expr {$launch eq "" ? "port" : [format %.1f $launch]}] $capture $start $endpoint]
}
close $out
puts [exec cat $::env(FTNR_REPORT)]
puts "worst-paths: written $::env(FTNR_REPORT)"
