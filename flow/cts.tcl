source $::env(FTNR_ROOT)/flow/load_corners.tcl
read_db $::env(FTNR_INPUT)
read_sdc $::env(FTNR_SDC)
source $::env(SET_RC_TCL)
source $::env(FTNR_ROOT)/flow/report_stage.tcl
set reports $::env(FTNR_REPORTS)
set block [ord::get_db_block]
set_wire_rc -clock -layer M3
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
tee -quiet -file $reports/4_cts_sdc.log [list read_sdc $::env(FTNR_SDC)]

# REPAIR LIMITS
set_max_transition $::env(FTNR_REPAIR_SLEW) [current_design]
estimate_parasitics -placement
report_stage 4_cts_tree

# REPAIR
repair_design -verbose
repair_timing -setup -setup_margin $::env(FTNR_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(FTNR_HOLD_MARGIN) -max_buffer_percent 30 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $::env(FTNR_OUTPUT)

# REPORTS
report_stage 4_cts
file delete $reports/4_cts_sram_clocks.txt
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_pins [$inst getName]/clk }
}
foreach pin $sram_pins {
    foreach corner {slow fast} {
        tee -quiet -append -file $reports/4_cts_sram_clocks.txt [list report_arrival -scene $corner $pin]
    }
}
