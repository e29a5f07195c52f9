if {![info exists ::env(NUM_CORES)] || ![string is integer -strict $::env(NUM_CORES)]} {
    error "NUM_CORES must give the thread count"
}
set_thread_count $::env(NUM_CORES)
set reports $::env(FTNR_REPORTS)
file mkdir $reports
file delete $reports/eco_route.txt $reports/eco_route_drc.rpt $reports/eco_route_antenna.rpt $::env(FTNR_OUTPUT)
set scratch [file rootname $::env(FTNR_OUTPUT)]_scratch
file delete -force $scratch
file mkdir $scratch
set ::env(FTNR_ECO_SCRATCH) $scratch
set start [clock milliseconds]

proc note {line} {
    set summary [open $::env(FTNR_REPORTS)/eco_route.txt a]
    puts $summary $line
    close $summary
    puts $line
}

# The wire conversion and the splice work on two databases at once, so they
# run as separate Python processes.
set ::python_script [file join [file dirname [file normalize [info script]]] eco_route.py]
proc python_step {step} {
    set ::env(FTNR_ECO_STEP) $step
    exec $::env(OPENROAD_EXE) -python -exit -no_init -threads $::env(NUM_CORES) $::python_script \
        >@ stdout 2>@ stderr
}

# HELD NETS
python_step hold

# SCRATCH DESIGN FROM DEF
# The router crashes on held nets made special in a design read from the
# routed database, so the scratch design is read from DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    read_lef $lef
}
read_def $scratch/held.def

# GLOBAL AND DETAILED ROUTE
# The ECO routes on the lowest layers only, so that the layers above stay
# as in release 1.1 and sign-off holds them.
set top_layer $::env(FTNR_ECO_TOP_LAYER)
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -congestion_report_file $reports/eco_route_congestion.rpt -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 -droute_end_iter 20
if {![file exists $reports/eco_route_drc.rpt]} {
    error "the router wrote no violation report"
}
set markers 0
set drc [open $reports/eco_route_drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $drc
note "router violations $markers"
# Violations left by the router are spliced as they are and reported, so
# that sign-off's routing check shows each one.
if {$markers > 0} {
    note "the ECO route leaves $markers router violations, see eco_route_drc.rpt"
}
if {![design_is_routed]} {
    error "listed nets left unrouted by the ECO route"
}

# Held nets are special here, so only the listed nets are checked.
set antenna_nets [check_antennas -report_file $reports/eco_route_antenna.rpt]
note "listed nets over the antenna ratio $antenna_nets"
write_db $scratch/routed.odb

# SPLICE AND CHECKS
python_step splice

# RULES OF THE SPLICED DATABASE
# The router keeps only the plain spacing to special wiring and misses the
# corner spacing and end-of-line rules against it. eco_repair.py moves the
# line ends of listed nets that break them, and the area of the listed nets
# is then checked again. What is left goes to sign-off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {10 * $dbu}]
set box {}
set listed [dict create]
foreach name [split [string trim [exec cat $::env(FTNR_ECO_NETS)]] "\n"] {
    set name [string trim $name]
    dict set listed $name 1
    foreach iterm [[$block findNet $name] getITerms] {
        set bounds [[$iterm getInst] getBBox]
        set edges [list [expr {[$bounds xMin] - $margin}] [expr {[$bounds yMin] - $margin}] \
                       [expr {[$bounds xMax] + $margin}] [expr {[$bounds yMax] + $margin}]]
        if {![llength $box]} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                         [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
}

# REPAIR OF LISTED LINE ENDS
set ::env(FTNR_ECO_BOX) [join $box]
exec $::env(OPENROAD_EXE) -python -exit -no_init -threads $::env(NUM_CORES) \
    [file join [file dirname $::python_script] eco_repair.py] >@ stdout 2>@ stderr

# CHECK AFTER REPAIR
# Each marker of a report is kept as one line: rule, layer, box and sources.
proc read_markers {path} {
    if {![file exists $path]} {
        error "the rule check wrote no report $path"
    }
    set markers {}
    set text [exec cat $path]
    set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {all kind sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
        lappend markers [list [string trim $kind] $layer [list $x0 $y0 $x1 $y1] [lsort [regexp -all -inline {\S+} $sources]]]
    }
    if {[llength $markers] != [regexp -all {violation type:} $text]} {
        error "unreadable lines in the rule check report $path"
    }
    return $markers
}

proc has_listed {marker listed} {
    foreach source [lindex $marker 3] {
        if {[string match net:* $source] && [dict exists $listed [string range $source 4 end]]} {
            return 1
        }
    }
    return 0
}

set check_report $reports/eco_route_rules.rpt
file delete $check_report
set out [open $scratch/check_rules.tcl w]
puts $out "read_db $::env(FTNR_OUTPUT)"
puts $out "drt::check_drc -box [list $box] -output_file $check_report -marker_name eco"
close $out
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $scratch/check_rules.tcl \
    > $scratch/check_rules.log 2>@ stderr
set after [read_markers $check_report]
set before [read_markers $reports/eco_repair_before.rpt]

# A bare check also reports markers where the edge of one of its tiles cuts a
# via off its wire. Each marker of a listed net is checked again in a box of
# its own, and only those found again are taken as real.
set left {}
foreach marker $after {
    if {[has_listed $marker $listed]} { lappend left $marker }
}
set real {}
if {[llength $left]} {
    set out [open $scratch/check_left.tcl w]
    puts $out "read_db $::env(FTNR_OUTPUT)"
    set index 0
    foreach marker $left {
        lassign [lindex $marker 2] x0 y0 x1 y1
        set around [list [expr {round($x0 * $dbu) - 1}] [expr {round($y0 * $dbu) - 1}] \
                        [expr {round($x1 * $dbu) + 1}] [expr {round($y1 * $dbu) + 1}]]
        puts $out "drt::check_drc -box [list $around] -output_file $scratch/left_[incr index].rpt -marker_name eco"
    }
    close $out
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $scratch/check_left.tcl \
        > $scratch/check_left.log 2>@ stderr
    set index 0
    foreach marker $left {
        if {[lsearch -exact [read_markers $scratch/left_[incr index].rpt] $marker] >= 0} {
            lappend real $marker
        }
    }
}

set kinds [dict create]
foreach marker $left {
    dict incr kinds "[lindex $marker 0] on [lindex $marker 1]"
}
dict for {kind count} $kinds {
    set found 0
    foreach marker $real {
        if {"[lindex $marker 0] on [lindex $marker 1]" eq $kind} { incr found }
    }
    note "rule violations of listed nets after repair, $kind: $count, found again in a box of their own $found"
}
note "rule violations of listed nets after repair [llength $left], found again in a box of their own [llength $real]"

# Markers between other nets must stay as they were, since their wiring did.
set others_before {}
foreach marker $before {
    if {![has_listed $marker $listed]} { lappend others_before $marker }
}
set others_after {}
foreach marker $after {
    if {![has_listed $marker $listed]} { lappend others_after $marker }
}
set differing 0
foreach marker $others_before {
    if {$marker ni $others_after} { incr differing }
}
foreach marker $others_after {
    if {$marker ni $others_before} { incr differing }
}
note "rule violations between other nets before repair [llength $others_before], after [llength $others_after],\
      in one check only $differing"
note "total time [expr {([clock milliseconds] - $start) / 1000.0}] s at $::env(NUM_CORES) threads"
file delete -force $scratch
