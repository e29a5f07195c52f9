set ::typical_corner 1
source $::env(FTNR_ROOT)/flow/load_corners.tcl
read_db $::env(FTNR_INPUT)
source $::env(SET_RC_TCL)
source $::env(FTNR_ROOT)/flow/report_stage.tcl
set reports $::env(FTNR_REPORTS)

# FINAL DATABASE, LAYOUT AND NETLIST
# Fill stays as it was placed in release 1.1, so nothing is placed here.
check_placement -verbose
global_connect
write_db $::env(FTNR_OUTPUT)
write_def $::env(FTNR_DEF)
write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(FTNR_NETLIST)

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FTNR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FTNR_SDC)
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(FTNR_SPEF)
}
tee -quiet -file $reports/8_metal_eco_sdc.log [list read_sdc $::env(FTNR_SDC)]
report_stage 8_metal_eco

# PATCH PATHS
# The ECO may not resize or add a cell, so sign-off judges what is left.
set used {}
foreach line [split [string trim [exec cat $reports/8_1_patch_spares_used.txt]] "\n"] {
    lappend used [lindex $line 0]
}
set patch_pins [get_pins -quiet -of_objects [get_cells $used] -filter "direction == output"]
foreach corner {slow fast} {
    report_checks -through $patch_pins -corner $corner -path_delay max -fields {fanout cap slew} \
        > $reports/8_metal_eco_patch_setup_$corner.txt
    report_checks -through $patch_pins -corner $corner -path_delay min \
        > $reports/8_metal_eco_patch_hold_$corner.txt
}

source $::env(FTNR_ROOT)/flow/report_patch_nets.tcl
report_patch_nets $::env(FTNR_ECO_NETS) slow $reports/8_metal_eco_patch_nets.txt

set violators 0
foreach corner {slow typical fast} {
    report_check_types -max_slew -max_capacitance -violators -corner $corner > $reports/8_metal_eco_drv_$corner.txt
    incr violators [regexp -all -line {\(VIOLATED\)$} [exec cat $reports/8_metal_eco_drv_$corner.txt]]
}
set summary [open $reports/8_metal_eco_summary.txt a]
puts $summary "slew and capacitance violations $violators"
close $summary
