# Usage: openroad -exit -no_init scripts/exception_endpoints.tcl
# FTNR_DB names the routed database, FTNR_SDC_FUNC and FTNR_SDC_SHIFT replace
# a mode's constraints, FTNR_TABLE names the table to write, FTNR_WORK the
# folder of the runs' results and FTNR_THREADS the threads of each mode's run.
set root [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(FTNR_DB)] ? $::env(FTNR_DB) : "build/flow/results/7_eco.odb"}]
set modes {func shift}

# ALLOWED ENDPOINT CLASSES
# Each class is a name pattern on the endpoint and the kind of exception it
# may sit under: a crossing exception, a scan port exception or the mode's
# case analysis.
set classes {
    synchronizer crossing {^u_(config_load|ahb_regs)/u_[a-z_]+_sync(/u_sync)?/meta\$[^/]*/D$}
        "First stage of a two-flop synchronizer, which samples a level from the other clock."
    load crossing {^u_(forward|backward)/u_branch_metric/table_bank[01]\[[0-9]+\]\$[^/]*/D$}
        "Squared-target table bank, written from the configuration registers only by a load."
    load crossing {^u_prefilter/(tap_operand|tap_hold_q|tap_i|tap_q)\[[0-9]+\]\$[^/]*/D$}
        "Prefilter accumulator or multiplier operand, which takes the initial taps only at a load."
    load crossing {^u_prefilter/(target|step)\[[0-9]+\]\$[^/]*/D$}
        "Target taps and step size of the LMS, taken only at a load."
    load crossing {^u_product/target_next\[[0-9]+\]\$[^/]*/D$}
        "Target taps of the product stage, taken only at a load."
    load crossing {^u_config_load/clear_wanted\$[^/]*/D$}
        "Snapshot clear bit, taken with the synchronized snapshot request."
    snapshot crossing {^u_ahb_regs/snapshot\[[0-9]+\]\$[^/]*/D$}
        "Fabric copy of the captured status, taken only once the acknowledge is seen."
    scan_port scan {^scan_out\[[0-9]+\]$}
        "Scan output port, sampled in shift mode only."
    scan_flop scan {/SI$}
        "Scan input of the first flop of a chain, ignored while scan_en is low."
    mode mode {/SE$}
        "Scan enable of a flop or clock gate, held by the mode."
}

set class_title {
    synchronizer {"synchronizer first stage" "synchronizer first stages"}
    load {"configuration load register" "configuration load registers"}
    snapshot {"snapshot copy register" "snapshot copy registers"}
    scan_port {"scan output port" "scan output ports"}
    scan_flop {"scan-in flop (SI)" "scan-in flops (SI)"}
    mode {"scan enable pin" "scan enable pins"}
    outside {"endpoint outside the allowed classes" "endpoints outside the allowed classes"}
}

proc classify {name scope} {
    foreach {class allowed pattern reason} $::classes {
        if {[regexp $pattern $name]} { return [expr {$allowed eq $scope ? $class : "outside"}] }
    }
    return outside
}

# A name with its bit indices folded, for grouping
proc group_name {name} {
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

proc site_text {site} {
    lassign [split $site :] file line
    set channel [open [file join $::root $file]]
    set lines [split [read $channel] "\n"]
    close $channel
    set text [lindex $lines [expr {$line - 1}]]
    while {[string index $text end] eq "\\"} {
        set text "[string range $text 0 end-1] [string trim [lindex $lines $line]]"
        incr line
    }
    regsub -all {\s+} [string trim $text] { } text
    return $text
}

if {![info exists ::env(FTNR_MODE)]} {
    set threads [expr {[info exists ::env(FTNR_THREADS)] ? $::env(FTNR_THREADS) : 3}]
    set work [expr {[info exists ::env(FTNR_WORK)] ? $::env(FTNR_WORK) : "build/checks/exceptions"}]
    file mkdir $work
    set failures {}
    set rows {}
    set sdc_files {}

    # SLOW CORNER LIBERTY
    # OpenSTA reads the clock gate's condition (ENA) + (!ENA * SE) on the
    # GCLK arcs as unknown while ENA is unknown, and with scan_en held high
    # it then drops the rising arc from CLK, so every gated register would
    # lose its clock in shift mode. The copies read here leave that
    # condition out, as the sign-off timing does.
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    file mkdir $work/liberty
    set libraries {}
    foreach vt {RVT LVT SLVT} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
            if {[llength $found] != 1} { error "no single SS Liberty file for $family $vt in $nldm" }
            set library [lindex $found 0]
            if {$family eq "SEQ"} {
                set channel [open $library]
                set text [read $channel]
                close $channel
                set gate_conditions [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
                if {$gate_conditions == 0} { error "$library: no clock gate condition found" }
                set library [file normalize $work/liberty/[file tail $library]]
                set channel [open $library w]
                puts -nonewline $channel $text
                close $channel
            }
            lappend libraries $library
        }
    }
    lappend libraries $nldm/fakeram_256x64.lib $nldm/fakeram7_256x32.lib
    set ::env(FTNR_LIBS) $libraries

    # ONE RUN PER MODE
    foreach mode $modes {
        set rows_file [file normalize [file join $work $mode.rows]]
        file delete $rows_file
        set ::env(FTNR_MODE) $mode
        set ::env(FTNR_ROWS) $rows_file
        set ::env(FTNR_DB) $database
        if {[catch { exec openroad -exit -no_init -threads $threads [file normalize [info script]] >@ stdout 2>@ stderr } message]} {
            lappend failures "$mode: run failed ($message)"
        }
        if {![file exists $rows_file]} {
            lappend failures "$mode: no results"
            continue
        }
        set channel [open $rows_file]
        set lines [split [string trim [read $channel]] "\n"]
        close $channel
        if {[lindex $lines end] ne "end"} {
            lappend failures "$mode: results incomplete"
            continue
        }
        foreach line [lrange $lines 0 end-1] {
            switch [lindex $line 0] {
                sdc { lappend sdc_files [lindex $line 1] }
                row { lappend rows [lrange $line 1 end] }
                total { set total($mode) [lindex $line 1] }
                failure { lappend failures "$mode: [lindex $line 1]" }
                default { lappend failures "$mode: unparsed result line: $line" }
            }
        }
    }
    unset ::env(FTNR_MODE)

    # An exception that reaches no endpoint in any mode is stale.
    set reached {}
    foreach row $rows {
        lassign $row mode site text command count
        dict incr reached $site $count
    }
    dict for {site count} $reached {
        if {$count == 0} { lappend failures "$site: matches no endpoint in any mode" }
    }

    # SUMMARY
    puts ""
    puts "allowed classes:"
    foreach {class scope pattern reason} $classes {
        puts [format "  %-12s %-8s %-70s %s" $class $scope $pattern $reason]
    }
    puts ""
    puts [format "%-5s %-36s %8s  %s" mode site endpoints classes]
    set sum 0
    foreach row $rows {
        lassign $row mode site text command count counts reason
        if {$command ne "set_case_analysis"} { incr sum $count }
        puts [format "%-5s %-36s %8d  %s" $mode $site $count $counts]
    }
    foreach mode $modes {
        if {[info exists total($mode)]} { puts "$mode: $total($mode) distinct endpoints under a path exception" }
    }
    puts "sum over path exceptions and modes: $sum endpoints"

    # TABLE
    if {[info exists ::env(FTNR_TABLE)] && [llength $rows]} {
        set channel [open $::env(FTNR_TABLE) w]
        set sources [lsort -unique $sdc_files]
        puts $channel ".. Generated by scripts/exception_endpoints.tcl from [file tail $database] with the SS Liberty and [join $sources {, }]; do not edit."
        puts $channel ""
        puts $channel ".. list-table:: Timing exceptions and the endpoints they cover"
        puts $channel "   :header-rows: 1"
        puts $channel "   :widths: 34 7 20 39"
        puts $channel ""
        puts $channel "   * - constraint"
        puts $channel "     - mode"
        puts $channel "     - endpoints"
        puts $channel "     - reason"
        foreach row $rows {
            lassign $row mode site text command count counts reason
            set covered [lmap {class number} $counts { format "%d %s" $number [lindex [dict get $class_title $class] [expr {$number != 1}]] }]
            if {$count == 0} {
                set covered {none in this mode}
            } elseif {[llength $counts] == 2} {
                set covered [lindex $covered 0]
            } else {
                set covered "$count: [join $covered {, }]"
            }
            puts $channel "   * - ``$text``"
            puts $channel "     - $mode"
            puts $channel "     - $covered"
            puts $channel "     - $reason"
        }
        puts $channel ""
        set totals [lmap mode $modes { if {![info exists total($mode)]} continue; format "%d in %s mode" $total($mode) $mode }]
        puts $channel "Distinct endpoints under a path exception: [join $totals { and }]."
        puts $channel "The case analysis rows count the scan enable pins that the held port reaches, whose checks the mode removes."
        close $channel
    }

    if {[llength $failures]} {
        foreach failure $failures { puts "  $failure" }
        puts "exception-endpoints: FAIL [llength $failures] finding(s)"
        exit 1
    }
    puts "exception-endpoints: pass ([join [lmap mode $modes { format "%s %d" $mode $total($mode) }] {, }] excepted endpoints, every one in an allowed class)"
    exit 0
}

# ONE MODE
set mode $::env(FTNR_MODE)
set rows_out [open $::env(FTNR_ROWS) w]
proc emit {args} { puts $::rows_out $args }

# EXCEPTIONS HELD BACK
# The mode's SDC is read with every exception recorded instead of applied,
# so that the paths each one matches can be found with no exception in the
# way. Case analysis and disabled arcs are applied afterwards.
set watched {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
             set_case_analysis set_disable_timing unset_path_exceptions}
set exceptions {}
proc record {command frame arguments} {
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
        error "$command called outside a constraints file"
    }
    set file [file normalize [dict get $frame file]]
    if {[string first $::root/ $file] == 0} { set file [string range $file [string length $::root/] end] }
    lappend ::exceptions [list $command $file:[dict get $frame line] $arguments]
}
foreach command $watched {
    rename ::$command {}
    proc ::$command {args} [format {record %s [info frame -1] $args} $command]
}

# LIBRARIES AND DATABASE
suppress_message STA 1212
foreach library $::env(FTNR_LIBS) { read_liberty $library }
read_db $database

# CONSTRAINTS
set variable FTNR_SDC_[string toupper $mode]
set sdc [expr {[info exists ::env($variable)] ? $::env($variable) : "constraints/ftnr_$mode.sdc"}]
set sdc [file normalize $sdc]
set ::clock_tree_built 1
cd $root
emit sdc [string map [list $root/ {}] $sdc]
uplevel #0 [list source $sdc]
foreach clock [all_clocks] { set_propagated_clock $clock }

proc real {command arguments} { ::sta::$command {*}$arguments }

# CASE ANALYSIS AND DISABLED ARCS
# Their reach is the fanout of the held objects, taken before the constant
# stops the search there.
set reach {}
foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command ni {set_case_analysis set_disable_timing}} continue
    set objects [lindex $arguments end]
    if {$command eq "set_disable_timing" && [llength $arguments] > 1} {
        error "$site: set_disable_timing with options is not analysed"
    }
    dict set reach $site [get_fanout -from $objects -endpoints_only -flat]
}
foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command in {set_case_analysis set_disable_timing}} { real $command $arguments }
}

# PATH FILTERS
proc path_filters {command arguments} {
    set filter {}
    set groups {}
    set flags {}
    set value ""
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        } elseif {$word in {-comment -name}} {
            incr at
        } elseif {$word eq "-group"} {
            lappend groups [get_clocks [lindex $arguments [incr at]]]
        } elseif {[string index $word 0] eq "-"} {
            lappend flags $word
        } else {
            set value $word
        }
    }
    if {$command ne "set_clock_groups"} { return [list $flags [list $filter] $value] }
    if {[llength $groups] == 1} {
        lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
    }
    set filters {}
    foreach one $groups {
        foreach other $groups {
            if {$one ne $other} { lappend filters [list -from $one -to $other] }
        }
    }
    return [list $flags $filters $value]
}

proc check_side {command flags} {
    if {$command eq "set_max_delay"} { return max }
    if {$command eq "set_min_delay"} { return min }
    if {"-hold" in $flags && "-setup" ni $flags} { return min }
    if {"-setup" in $flags && "-hold" ni $flags && $command eq "set_false_path"} { return max }
    return min_max
}

# True when every object of a -from or -to is a scan port
proc on_scan_ports {arguments} {
    set named 0
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        if {[lindex $arguments $at] ni {-from -to}} continue
        foreach object [lindex $arguments [incr at]] {
            if {[catch { get_full_name $object } name] || ![regexp {^scan_(in|out)\[[0-9]+\]$} $name]} { return 0 }
            incr named
        }
    }
    return [expr {$named > 0}]
}

proc from_ports {arguments} {
    set at [lsearch -exact $arguments -from]
    if {$at < 0} { return 0 }
    foreach object [lindex $arguments $at+1] {
        if {[llength [get_ports -quiet [get_full_name $object]]] != 1} { return 0 }
    }
    return 1
}

# REASONS
proc reason {command flags arguments value classes} {
    if {$command eq "set_case_analysis"} {
        set level [expr {$value ? "high" : "low"}]
        set effect [expr {$value ? "every flop takes SI and every clock gate is open" : "every flop takes D and every clock gate follows its enable"}]
        set title [dict get {func Functional shift Shift} $::mode]
        return "Mode setting. $title mode holds scan_en $level, so $effect (section Clock gating and scan)."
    }
    if {$command eq "set_false_path" && "-hold" in $flags && "-setup" ni $flags && [lsearch -glob $classes scan_*] < 0} {
        return "Hold has no meaning between asynchronous clocks. The setup side of the same paths is bounded by the maximum delay."
    }
    if {$command eq "set_false_path" && "-setup" in $flags && [llength $classes] == 1 && [string match scan_* $classes]} {
        return "With scan_en low the flops ignore SI, so the scan ports carry no data. Their setup is cut in this mode and timed in shift mode, and hold stays checked (section Clock gating and scan)."
    }
    if {$command eq "set_max_delay" && $classes eq "synchronizer" && [from_ports $arguments]} {
        return "Bounded to $value ps, the reset port's input delay plus one clk period, so the other domain sees the reset within a known number of cycles (sections Resets and Clock crossings)."
    }
    if {$command eq "set_max_delay" && $classes eq "synchronizer"} {
        return "Bounded to $value ps, one clk period, so a change is seen by the second stage within a known number of cycles (section Clock crossings)."
    }
    if {$command eq "set_max_delay" && $classes eq "load"} {
        return "Bounded to $value ps, one clk period, so the words settle before the synchronized request can select them. The fabric holds the configuration registers and the clear bit stable from the request until the handshake is idle, and the core takes them only at a load or a snapshot capture (sections Configuration, Handshakes and Clock crossings)."
    }
    if {$command eq "set_max_delay" && $classes eq "snapshot"} {
        return "Bounded to $value ps, one clk period, so the words settle before the synchronized acknowledge can select them. The core holds the captured words while snap_ack is high, and the fabric copies them only after it has seen the acknowledge (sections Handshakes and Clock crossings)."
    }
    return "No argument is derived for this exception."
}

# COVERAGE
set failures 0
set excepted {}
foreach exception $exceptions {
    lassign $exception command site arguments
    set text [site_text $site]
    set flags {}
    set value ""
    if {$command eq "unset_path_exceptions"} {
        emit failure "$site: unset_path_exceptions is not analysed"
        incr failures
        continue
    }
    if {$command in {set_case_analysis set_disable_timing}} {
        set scope mode
        set value [expr {$command eq "set_case_analysis" ? [lindex $arguments 0] : ""}]
        set ends {}
        foreach pin [dict get $reach $site] { dict set ends [get_full_name $pin] {} }
    } else {
        set scope [expr {[on_scan_ports $arguments] ? "scan" : "crossing"}]
        lassign [path_filters $command $arguments] flags filters value
        set side [check_side $command $flags]
        set ends {}
        foreach filter $filters {
            foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$filter] {
                set launch [get_property $end startpoint_clock]
                set capture [$end target_clk]
                set clocks [list [expr {$launch eq "NULL" ? "" : [get_name $launch]}] [expr {$capture eq "NULL" ? "" : [get_name $capture]}]]
                dict lappend ends [get_full_name [$end pin]] $clocks
            }
        }
    }

    # Classes and the endpoints outside them
    # A crossing is bounded by a maximum delay, and only its hold is cut.
    set bounding [expr {$command eq "set_max_delay" || ($command eq "set_false_path" && "-hold" in $flags && "-setup" ni $flags)}]
    set unbounded 0
    set counts {}
    set groups {}
    set outside {}
    dict for {name clocks} $ends {
        set class [classify $name $scope]
        if {$class ne "outside" && $scope eq "crossing"} {
            foreach pair $clocks {
                if {[lindex $pair 0] eq [lindex $pair 1]} { set class outside }
            }
        }
        if {$class ne "outside" && $scope eq "crossing" && !$bounding} { incr unbounded }
        dict incr counts $class
        if {$scope eq "mode"} {
            dict incr groups "$class [lindex [split $name /] 0]/.../[lindex [split $name /] end]"
        } else {
            dict incr groups "$class [group_name $name]"
        }
        if {$class eq "outside"} { lappend outside $name }
        if {$scope ne "mode"} { dict set excepted $name 1 }
    }
    set count [dict size $ends]
    puts ""
    puts "$mode $site: $text"
    puts "  $command covers $count endpoints: [join [lmap {class number} $counts {format "%s %d" $class $number}] {, }]"
    foreach key [lsort [dict keys $groups]] {
        puts [format "    %6d %s" [dict get $groups $key] $key]
    }
    if {[llength $outside]} {
        foreach name [lrange [lsort $outside] 0 19] { puts "    outside the allowed classes: $name" }
        emit failure "$site: [llength $outside] endpoints of $command outside the allowed classes"
        incr failures
    }
    if {$unbounded} {
        puts "    $command on $unbounded crossing endpoints is not a maximum delay or a hold cut"
        emit failure "$site: $command leaves $unbounded crossing endpoints without a maximum delay"
        incr failures
    }
    set found [lmap {class number} $counts { if {$class eq "outside"} continue; set class }]
    emit row $mode $site $text $command $count $counts [reason $command $flags $arguments $value $found]
}

puts ""
puts "$mode: [dict size $excepted] distinct endpoints under a path exception, $failures finding(s)"
emit total [dict size $excepted]
emit end
close $rows_out
