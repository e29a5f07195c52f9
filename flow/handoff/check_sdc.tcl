source $::env(FTNR_ROOT)/flow/handoff/load_signoff.tcl
read_db $::env(FTNR_INPUT)
read_spef $::env(FTNR_INPUT_SPEF)
source $::env(FTNR_ROOT)/flow/handoff/session.tcl

# The session must not see the sign-off tool's files.
if {[file exists $::env(FTNR_HIDDEN)]} {
    puts "handoff-sdc: FAIL $::env(FTNR_HIDDEN) is visible in the session that reads the hand-off SDC"
    exit 1
}

source $::env(FTNR_ROOT)/flow/handoff/read_constraints.tcl
sign_off_analysis $::env(FTNR_INPUT_SPEF)
write_port_slacks $::env(FTNR_SLACKS)
write_sdc -no_timestamp -digits 4 $::env(FTNR_CANONICAL)
