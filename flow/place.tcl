source $::env(FTNR_ROOT)/flow/load.tcl
read_db $::env(FTNR_INPUT)
read_sdc $::env(FTNR_SDC)
source $::env(SET_RC_TCL)
set reports $::env(FTNR_REPORTS)

# The platform prices clock wires at 51 ohm/um, and the tree is meant for M5
# at 19, so clock nets are estimated on M5.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# SCAN CHAINS
# The scan port delays follow the chains, so the constraints are read again
# once the chains exist. That second reading is the one that the checks hold
# to the design.
source $::env(FTNR_ROOT)/flow/scan_stitch.tcl
tee -quiet -file $reports/3_place_sdc.log [list read_sdc $::env(FTNR_SDC)]

# SPARE CELLS
# Added once the chains exist, so that no spare flop joins a chain.
source $::env(FTNR_ROOT)/flow/spare_cells.tcl

# REPAIR LIMITS
set_max_transition $::env(FTNR_REPAIR_SLEW) [current_design]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design -verbose
detailed_placement
optimize_mirroring

# SPARE PLACES
# The spares are fixed where they now stand, so that no later legalization
# moves them. The table is what the spare check compares against.
set spares [open $reports/3_place_spares.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    puts $spares "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
}
close $spares

# REVISION CELLS
# The pairs keep their places and cells from here on, and the report gives
# the gap in each pair for the metal-only ECO notes.
set revision [open $reports/3_place_revision.txt w]
set revision_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {u_revision.*g_bit} [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    lappend revision_cells $inst
    puts $revision "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
}
close $revision
global_connect
foreach inst $revision_cells {
    $inst setDoNotTouch 1
}
estimate_parasitics -placement
write_db $::env(FTNR_OUTPUT)

# REPORTS
set cells [open $reports/3_place_cells.txt w]
set die [[ord::get_db_block] getDieArea]
puts $cells "dbu [[ord::get_db_block] getDbUnitsPerMicron]"
puts $cells "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    puts $cells "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $cells
report_checks -path_delay max -group_path_count 30 -format end > $reports/3_place_endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    -format full_clock_expanded > $reports/3_place_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/3_place_hold.txt
set summary $reports/3_place_summary.txt
report_wns > $summary
report_tns >> $summary
report_worst_slack -min >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_design_area
puts [exec head -20 $summary]
source $::env(FTNR_ROOT)/flow/report_paths.tcl

# REGION UTILIZATION
# Cell area over the free area of the west end and of the bands above each
# group of macros, to compare with the floorplan's plan.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
proc macro_box {name} {
    return [[[ord::get_db_block] findInst $name/u_macro] getBBox]
}
set top [$core yMax]
set band_bottom [expr {[[macro_box u_win0_i] yMax] + int([[odb::dbDoubleProperty_find $block ftnr_halo_y] getValue] * $dbu)}]
set regions [list \
    "west end" [$core xMin] [$core yMin] [[macro_box u_win0_i] xMin] $top \
    "over windows 0 and 1" [[macro_box u_win0_i] xMin] $band_bottom [[macro_box u_win1_q] xMax] $top \
    "over windows 2 and 3" [[macro_box u_win2_i] xMin] $band_bottom [[macro_box u_win3_q] xMax] $top \
    "over forward metrics" [[macro_box u_fm0_i] xMin] $band_bottom [[macro_box u_fm1_q] xMax] $top \
    "over LLR reorder" [[macro_box u_llr0] xMin] $band_bottom [$core xMax] $top]
set region_report [open $reports/3_place_regions.txt w]
foreach {name x0 y0 x1 y1} $regions {
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set used [expr {$used + double([$box getDX]) * [$box getDY]}]
        }
    }
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts $region_report [format "%-22s %6.1f x %5.1f um  %5.1f%%" $name [expr {($x1 - $x0) / double($dbu)}] \
        [expr {($y1 - $y0) / double($dbu)}] [expr {100.0 * $used / $area}]]
}
close $region_report
puts [exec cat $reports/3_place_regions.txt]

# CONGESTION
# A global route gives the overflow of this placement. It is not kept.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt

# CI CHECKS
source $::env(FTNR_ROOT)/flow/checks.tcl
