# CONSTRAINTS AS READ
# The SDC must read on the database without a single message.
set ::clock_tree_built 1
tee -quiet -file $::env(FTNR_SDC_LOG) [list read_sdc $::env(FTNR_SDC)]
set messages [regexp -all -line -inline {^.*(?:WARNING|ERROR).*$} [exec cat $::env(FTNR_SDC_LOG)]]
if {[llength $messages]} {
    puts "handoff-sdc: FAIL [file tail $::env(FTNR_SDC)] reads with [llength $messages] messages, the first: [lindex $messages 0]"
    exit 1
}
puts "handoff-sdc: [file tail $::env(FTNR_SDC)] reads without a message"
