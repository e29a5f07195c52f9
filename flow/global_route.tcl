source $::env(FTNR_ROOT)/flow/load_corners.tcl
read_db $::env(FTNR_INPUT)
source $::env(SET_RC_TCL)
source $::env(FTNR_ROOT)/flow/report_stage.tcl
set reports $::env(FTNR_REPORTS)
set_dont_use $::env(DONT_USE_CELLS)

# CONSTANT BUFFERS
# Synthesis left a buffer between a tie cell and eight SRAM data pins. The
# timer gives a buffer after a tie cell a slew that no sizing changes (433
# ps against 320), so such loads are moved to the tie net and each is given
# a tie cell of its own.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
    set tie [$input getFirstOutput]
    if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} continue
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    incr removed
}
puts "constant buffers removed: $removed"
repair_tie_fanout [join $::env(TIELO_CELL_AND_PORT) /]
repair_tie_fanout [join $::env(TIEHI_CELL_AND_PORT) /]
detailed_placement
global_connect

# CONSTRAINTS ON PLACEMENT ESTIMATES
set ::clock_tree_built 1
set_wire_rc -clock -layer M3
estimate_parasitics -placement
read_sdc $::env(FTNR_SDC)

# GLOBAL ROUTE
# Signals and clocks stay on M2 to M7, so M8 and M9 carry the grid alone.
source $::env(FASTROUTE_TCL)

# FREE TRACKS AT THE SPARES
# Over each spare group the router gets half of the M2 and M3 tracks, so
# that other nets leave room at the spares' inputs and outputs for a later
# metal-only ECO. Release 1.2 had to leave out spares whose output was
# covered by other nets' M2 wiring.
set spare_boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_} [$inst getName]  -> group]} continue
    set box [$inst getBBox]
    if {[dict exists $spare_boxes $group]} {
        lassign [dict get $spare_boxes $group] x0 y0 x1 y1
        dict set spare_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set dbu [$block getDbUnitsPerMicron]
dict for {group box} $spare_boxes {
    set microns [lmap value $box { expr {$value / double($dbu)} }]
    foreach layer {M2 M3} {
        set_global_routing_region_adjustment $microns -layer $layer -adjustment $::env(FTNR_SPARE_ADJUSTMENT)
    }
}
puts "spare groups with fewer routing tracks: [dict size $spare_boxes]"
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# CONSTRAINTS ON ROUTED ESTIMATES
estimate_parasitics -global_routing
tee -quiet -file $reports/5_1_grt_sdc.log [list read_sdc $::env(FTNR_SDC)]

# REPAIR LIMITS
set_max_transition $::env(FTNR_REPAIR_SLEW) [current_design]
estimate_parasitics -global_routing
report_stage 5_1_grt_before

# REPAIR
# Each repair moves cells, and only the nets that it touched are routed again.
repair_design -slew_margin $::env(FTNR_SLEW_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(FTNR_SETUP_MARGIN) -repair_tns 100 -verbose
# Hold buffers may take setup slack down to the setup margin, not below.
repair_timing -hold -hold_margin $::env(FTNR_HOLD_MARGIN) -setup_margin $::env(FTNR_SETUP_MARGIN) \
    -max_buffer_percent 30 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
estimate_parasitics -global_routing

# SLEW LEFT AFTER REPAIR
# Once routed, the long net behind one scan flop reaches 410 ps, which
# repair_design leaves, and the only scan flop can't be sized. Each net that
# still breaks the limit gets a buffer beside its driver.
report_check_types -max_slew -violators > $reports/5_1_grt_slew_left.txt
set slow_nets {}
foreach line [split [exec cat $reports/5_1_grt_slew_left.txt] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        lappend slow_nets [get_full_name [get_nets -of_objects [get_pins $name]]]
    }
}
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach name [lsort -unique $slow_nets] {
    set driver [[sta::sta_to_db_net [get_nets $name]] getFirstOutput]
    if {$driver eq "NULL"} {
        puts "slew: $name is driven by a port and keeps its violation"
        continue
    }
    lassign [$driver getAvgXY] found x y
    incr count
    insert_buffer -buffer_cell $::env(FTNR_SLEW_BUFFER) -net $name \
        -buffer_name slew_buffer_$count -net_name slew_net_$count \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "slew buffers: $count"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_slew.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
write_db $::env(FTNR_OUTPUT)

report_stage 5_1_grt
