# LIBRARIES AT THREE CORNERS
# Sign-off judges slew at TT as well, so this stage loads the TT libraries
# beside the two corners of the other stages.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
define_corners slow typical fast
foreach {corner libs} [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
                           fast $::env(BC_NLDM_LIB_FILES)] {
    foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(FTNR_INPUT)
source $::env(SET_RC_TCL)
source $::env(FTNR_ROOT)/flow/report_stage.tcl
set reports $::env(FTNR_REPORTS)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Writes the worst slew and the slew violators of each corner to FILE and
# returns, for each corner, the count of violators, the worst pin and its
# slew. A corner without a worst pin stops the stage.
proc slew_check {file} {
    file delete $file
    set result [dict create]
    foreach corner {slow typical fast} {
        tee -quiet -file $file.part [list report_check_types -max_slew -corner $corner]
        set worst {}
        foreach line [split [exec cat $file.part] "\n"] {
            regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+ \((?:MET|VIOLATED)\)} $line -> pin slew
            if {[info exists pin]} {
                set worst [list $pin $slew]
                unset pin
            }
        }
        if {![llength $worst]} {
            error "no slew report at the corner $corner"
        }
        tee -quiet -file $file.part [list report_check_types -max_slew -violators -corner $corner]
        set violators [regexp -all -line {\(VIOLATED\)$} [exec cat $file.part]]
        set out [open $file a]
        puts $out "$corner worst [lindex $worst 0] [lindex $worst 1] ps, violators $violators"
        puts $out [exec cat $file.part]
        close $out
        dict set result $corner [list $violators {*}$worst]
    }
    file delete $file.part
    return $result
}

# EXTRACTED PARASITICS OF THE FINAL STAGE
set ::clock_tree_built 1
read_sdc $::env(FTNR_SDC)
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(FTNR_INPUT_SPEF)
}
tee -quiet -file $reports/7_eco_sdc.log [list read_sdc $::env(FTNR_SDC)]
report_stage 7_eco_before
puts "slew before: [slew_check $reports/7_eco_before_slew.txt]"

# CELLS AS ROUTED
# Fill goes first, so that new and resized cells find room. The placement of
# every other cell is kept to tell later which of them moved or changed.
remove_fillers
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getPlacementStatus]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set eco_nets {}

# SLEW AND TIMING REPAIR
# Unchanged nets keep their extracted parasitics and changed ones are
# estimated from the global route, so slew is repaired with a margin. Setup
# and hold are repaired only where the edits took them under a small margin.
repair_design -slew_margin $::env(FTNR_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(FTNR_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(FTNR_HOLD_MARGIN) -setup_margin $::env(FTNR_SETUP_MARGIN) \
    -max_buffer_percent 1 -verbose

# LEGALIZATION OF NEW AND RESIZED CELLS
# Unchanged cells are locked, so that only new and resized ones move.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
check_placement -verbose

# WIRES OF CHANGED NETS
# A net whose pins changed or moved loses its wire and is routed again, and
# so does every net of the cells beside such a pin. Left in place, their
# wires leave the router no access point on some pins of the rebuilt
# neighbourhood (DRT-1231). Clock wires stay, to keep the skew.
set rows [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list $inst [$box xMin] [$box xMax] [$box yMax]]
}
set halo_x [expr {round($::env(FTNR_ECO_HALO) * $dbu)}]
set halo_y [[lindex [$block getRows] 0] getSite]
set halo_y [$halo_y getHeight]

proc neighbour_nets {inst} {
    global rows halo_x halo_y
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo_x}]
    set right [expr {[$box xMax] + $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y}]
    set top [expr {[$box yMax] + $halo_y}]
    set nets {}
    dict for {y cells} $rows {
        if {$y >= $top} continue
        foreach cell $cells {
            lassign $cell other xmin xmax ymax
            if {$xmin >= $right || $xmax <= $left || $ymax <= $bottom} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                    lappend nets $net
                }
            }
        }
    }
    return $nets
}

proc destroy_wires {nets} {
    set count 0
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr new_cells
    } else {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        incr changed_cells
    }
    lappend eco_nets {*}[neighbour_nets $inst]
}

# PINS WITHOUT ACCESS
# The router found no access point for a few pins far from any edit
# (DRT-1231), and a second route in the same session kept the first one's
# markers. Such pins are listed, the stage fails, and the next attempt takes
# the wires off the nets around them as well.
set blocked_file $reports/7_eco_blocked_pins.txt
set blocked_pins {}
if {[file exists $blocked_file]} {
    set blocked_pins [lsort -unique [split [string trim [exec cat $blocked_file]] "\n"]]
}
foreach pin $blocked_pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
        error "no cell for the listed pin $pin"
    }
    lappend eco_nets {*}[neighbour_nets $inst] [[$inst findITerm [file tail $pin]] getNet]
}
# Every other signal wire goes as well and is routed again along its guide.
# With only the nets above, each attempt stopped on a pin far from any edit,
# a new one each time (three pins in three attempts in the build of 83e5003).
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        lappend eco_nets $net
    }
}
set rerouted [destroy_wires $eco_nets]
puts "new cells $new_cells, resized or moved cells $changed_cells, listed pins [llength $blocked_pins], wires removed $rerouted"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# DETAILED ROUTE
if {[catch {tee -file $reports/7_eco_route.log [list detailed_route \
        -output_drc $reports/7_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]} message]} {
    set found [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $reports/7_eco_route.log]]
    set list [open $blocked_file a]
    foreach {line pin} $found {
        puts $list $pin
    }
    close $list
    error "ECO route failed, [expr {[llength $found] / 2}] pins without access listed: $message"
}
if {![design_is_routed]} {
    error "unrouted nets left after the ECO route"
}
set markers 0
set drc [open $reports/7_eco_drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $drc
puts "router violations: $markers"

# FILL, DATABASE, LAYOUT AND NETLIST
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(FTNR_OUTPUT)
write_def $::env(FTNR_DEF)
write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(FTNR_NETLIST)

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FTNR_SPEF)
read_sdc $::env(FTNR_SDC)
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(FTNR_SPEF)
}
tee -quiet -file $reports/7_eco_sdc.log [list read_sdc $::env(FTNR_SDC)]
report_stage 7_eco
set slew [slew_check $reports/7_eco_slew.txt]

set summary [open $reports/7_eco_summary.txt a]
puts $summary "router violations $markers"
set violators 0
dict for {corner figures} $slew {
    lassign $figures count pin value
    puts $summary "$corner slew violations $count, worst $pin $value ps"
    incr violators $count
}
close $summary
puts [exec cat $reports/7_eco_summary.txt]

# The stage fails here, and make keeps no ECO database, while any violation
# is left.
if {$markers > 0 || $violators > 0} {
    error "ECO leaves $markers router violations and $violators slew violations"
}
