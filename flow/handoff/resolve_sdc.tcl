source $::env(FTNR_ROOT)/flow/handoff/load_signoff.tcl
read_db $::env(FTNR_INPUT)
read_spef $::env(FTNR_INPUT_SPEF)
source $::env(FTNR_ROOT)/flow/handoff/session.tcl

# RECORDED COMMANDS
# Every constraint command of the mode's SDC is recorded where it is called,
# with its objects and numbers as the timer gets them, and then run.
set recorded {}
set constraint_commands {create_clock set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
    set_case_analysis unset_case_analysis set_driving_cell set_drive set_input_transition set_load set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path set_sense set_clock_sense
    set_logic_zero set_logic_one set_ideal_network}
foreach command $constraint_commands {
    rename ::$command ::recorded_$command
    proc ::$command {args} [format {
        set site [info frame -1]
        set file [expr {[dict exists $site file] ? [dict get $site file] : ""}]
        set line [expr {[dict exists $site line] ? [dict get $site line] : 0}]
        lappend ::recorded [list $file $line %1$s $args]
        ::recorded_%1$s {*}$args
    } $command]
}

# The timer reads the file and line of an exception from the calling frame,
# which is now the recorder's, and fails to parse it.
proc ::sta::sdc_filename {} { return $::env(FTNR_SDC) }
proc ::sta::sdc_file_line {} { return 0 }

set ::clock_tree_built 1
source $::env(FTNR_SDC)
foreach command $constraint_commands {
    rename ::$command {}
    rename ::recorded_$command ::$command
}
sign_off_analysis $::env(FTNR_INPUT_SPEF)

# NAMES AND NUMBERS
proc number {value} {
    set text [format %.4f $value]
    regsub {\.?0+$} $text {} text
    return [expr {$text eq "-0" ? "0" : $text}]
}

proc object_name {object} {
    switch [sta::object_type $object] {
        Port - Clock { return [get_name $object] }
        LibertyCell { return "*/[get_name $object]" }
        default { return [get_full_name $object] }
    }
}

proc resolved_word {word} {
    if {[llength $word] > 0 && [regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> type]} {
        set getter [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
            LibertyCell get_lib_cells} $type]
        set names {}
        foreach object $word {
            if {[sta::object_type $object] ne $type} {
                error "mixed object types in one argument: $word"
            }
            lappend names [object_name $object]
        }
        return "\[$getter [list [lsort -unique $names]]\]"
    }
    if {[string is double -strict $word]} {
        return [number $word]
    }
    if {[regexp {^[-\w.]+$} $word]} {
        return $word
    }
    return [list $word]
}

# The clock arrival at a reference pin, rise, late for a maximum delay and
# early for a minimum one. OpenSTA counts a port delay with a reference pin
# from that arrival.
proc reference_arrival {pin side} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::edges $vertex rise $side]
    set times [dict values [dict filter $found key "* * rise"]]
    if {[llength $times] != 1} {
        error "[get_full_name $pin] has [llength $times] $side rise arrivals"
    }
    return [sta::time_sta_ui [lindex $times 0]]
}

proc resolved_command {command arguments} {
    set reference [lsearch -exact $arguments -reference_pin]
    if {$reference >= 0} {
        set pin [lindex $arguments $reference+1]
        set arguments [lreplace $arguments $reference $reference+1]
        set side [expr {"-min" in $arguments ? "min" : "max"}]
        if {"-min" in $arguments && "-max" in $arguments} {
            error "$command with -min and -max and a reference pin"
        }
        set arrival [reference_arrival $pin $side]
        set at [lsearch -regexp $arguments {^-?[0-9.]+(e-?\d+)?$}]
        set delay [lindex $arguments $at]
        if {$command eq "set_input_delay"} {
            lset arguments $at [expr {$delay + $arrival}]
        } else {
            lset arguments $at [expr {$delay - $arrival}]
        }
    }
    return [join [concat $command [lmap word $arguments { resolved_word $word }]]]
}

# COMMENTS OF THE SOURCE FILES
# Each command takes the comment block above it in its own file, or the
# nearest one above when it sits in a loop.
proc comment_above {file line} {
    if {$file eq "" || ![file exists $file]} {
        return {}
    }
    if {![info exists ::source_lines($file)]} {
        set ::source_lines($file) [split [exec cat $file] \n]
    }
    set lines $::source_lines($file)
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
        if {[string match "#*" [string trim [lindex $lines $at]]]} break
    }
    set end $at
    while {$at >= 0 && [string match "#*" [string trim [lindex $lines $at]]]} {
        incr at -1
    }
    if {$end < 0} {
        return {}
    }
    return [list "$file:[expr {$at + 1}]" [lrange $lines [expr {$at + 1}] $end]]
}

# RESOLVED SDC
set out [open $::env(FTNR_RESOLVED) w]
puts $out "# Mode $::env(FTNR_MODE), corner $::env(FTNR_CORNER_NAME). Resolved by flow/handoff/resolve_sdc.tcl from [file tail $::env(FTNR_SDC)]"
puts $out "# of commit $::env(FTNR_COMMIT), on $::env(FTNR_INPUT) with $::env(FTNR_INPUT_SPEF)."
puts $out "# Every value is a number. A port delay includes the arrival of the clock at the register nearest"
puts $out "# the mean arrival of the clock at its registers, in this corner, as the sign-off constraints take it."
puts $out "# Time in ps, capacitance in fF. Time the block with the clocks propagated."
set shown {}
foreach entry $recorded {
    lassign $entry file line command arguments
    lassign [comment_above $file $line] key block
    if {$key ne "" && $key ni $shown} {
        lappend shown $key
        puts $out ""
        puts $out [join $block \n]
    }
    puts $out [resolved_command $command $arguments]
    if {$command eq "create_clock"} {
        set name [lindex $arguments [lsearch -exact $arguments -name]+1]
        puts $out "set_propagated_clock \[get_clocks $name\]"
    }
}
close $out
puts "resolved [llength $recorded] commands into $::env(FTNR_RESOLVED)"

# PORT SLACKS AND CONSTRAINTS AS READ
write_port_slacks $::env(FTNR_SLACKS)
write_sdc -no_timestamp -digits 4 $::env(FTNR_CANONICAL)
