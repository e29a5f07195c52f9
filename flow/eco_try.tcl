source $::env(FTNR_ROOT)/flow/load_corners.tcl
read_db $::env(FTNR_INPUT)
set block [ord::get_db_block]
set edits_file $::env(FTNR_EDITS)
source $::env(FTNR_ROOT)/flow/eco_apply.tcl

# TIMING WITH PLACEMENT PARASITICS
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(FTNR_SDC)
estimate_parasitics -placement
set outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]
set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1]
if {![llength $paths]} {
    error "no timed path through the patch"
}
set out [open $::env(FTNR_TRY_RESULT) w]
puts $out [format "%.1f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
close $out
