source $::env(FTNR_ROOT)/flow/load.tcl
read_db $::env(FTNR_INPUT)
read_spef $::env(FTNR_INPUT_SPEF)

# SIGN-OFF CONSTRAINTS WITHOUT THE CLOCK DRIVERS
# The clock ports lose their driving cell, as in the session that writes the
# models, so that both sides start the clock at the block's pin. The data
# inputs keep theirs, and the outputs their loads.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
    set objects [lindex $args end]
    set clocks [get_ports $::env(FTNR_CLOCK_PORTS)]
    set kept [lmap port [get_ports $objects] {
        if {$port in $clocks} continue
        set port
    }]
    ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}
source $::env(FTNR_ROOT)/flow/handoff/read_constraints.tcl

# FLAT FIGURES OF THE CHECKED PORTS
source $::env(FTNR_ROOT)/flow/handoff/port_figures.tcl
file delete $::env(FTNR_FIGURES)
write_figures $::env(FTNR_FIGURES) signoff
puts [exec cat $::env(FTNR_FIGURES)]
