source $::env(FTNR_ROOT)/flow/load.tcl
read_db $::env(FTNR_INPUT)
read_spef $::env(FTNR_INPUT_SPEF)

# FUNCTIONAL CONSTRAINTS WITHOUT DRIVING CELLS AND LOADS
# write_timing_model adds the delay of the clock port's driving cell to every
# arc. It also counts an output load of the SDC twice in the clock-to-output
# tables, once in the arrival, because the reduced parasitics keep the load
# after the model has taken it off, and again along the table's load axis
# (26 ps at SS on llr_i[0] with 10 fF). Both commands are therefore made
# no-ops while the sign-off SDC is read. The derates stay in.
set held_back 0
foreach command {set_driving_cell set_load} {
    rename ::$command {}
    proc ::$command {args} {
        incr ::held_back
    }
}

set ::clock_tree_built 1
read_sdc $::env(FTNR_SDC)
puts "driving cell and load commands held back: $held_back"

# TIMING MODEL
write_timing_model -library_name $::env(FTNR_LIBRARY) -cell_name ftnr $::env(FTNR_LIB)

# DERATES IN THE MODEL
# The same model without the sign-off derates. If write_timing_model took
# the derates into account, the two would differ, and the derates that the
# integration notes ask the chip to apply would be counted twice.
unset_timing_derate
write_timing_model -library_name $::env(FTNR_LIBRARY) -cell_name ftnr $::env(FTNR_NOMINAL_LIB)
proc arc_values {file port type} {
    set text [exec cat $file]
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} {
        error "no pin $port in $file"
    }
    set body [string range $text $start end]
    regexp {^.*?\n    \}} $body body
    foreach timing [regexp -all -inline {timing\(\) \{.*?\n      \}} $body] {
        if {[regexp "timing_type : $type;" $timing] && [regexp {values\("([^"]*)"\)} $timing -> values]} {
            return [string map {, { }} $values]
        }
    }
    error "no $type arc at $port in $file"
}
set report [open $::env(FTNR_DERATE_REPORT) w]
foreach {port type} $::env(FTNR_DERATE_ARCS) {
    set derated [arc_values $::env(FTNR_LIB) $port $type]
    set nominal [arc_values $::env(FTNR_NOMINAL_LIB) $port $type]
    puts $report "$port $type first value with derates [lindex $derated 0] ps, without [lindex $nominal 0] ps"
}
set same [expr {[lrange [split [exec cat $::env(FTNR_LIB)] \n] 1 end] eq [lrange [split [exec cat $::env(FTNR_NOMINAL_LIB)] \n] 1 end]}]
puts $report "models with and without the sign-off derates: [expr {$same ? {identical} : {different}}]"
close $report
puts [exec cat $::env(FTNR_DERATE_REPORT)]
if {!$same} {
    puts "handoff-liberty: FAIL write_timing_model applies set_timing_derate, so the chip derates of the integration notes count it twice"
    exit 1
}

# FLAT FIGURES ON THE MODEL'S BASIS
source $::env(FTNR_ROOT)/flow/handoff/port_figures.tcl
file delete $::env(FTNR_FIGURES)
write_figures $::env(FTNR_FIGURES) model
puts [exec cat $::env(FTNR_FIGURES)]
