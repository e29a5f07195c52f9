set block [ord::get_db_block]
set reports $::env(FTNR_REPORTS)
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "CHECK FAILED: $text"
}
proc lines_matching {file pattern} {
    set found {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp $pattern $line]} { lappend found $line }
    }
    close $channel
    return $found
}

# UNCONSTRAINED ENDPOINTS
# The spare flops have their clock and inputs tied low, so the timer lists
# them as unclocked. A warning is left out only when every pin that it
# lists is on a spare flop.
check_setup -verbose > $reports/3_check_setup.txt
set found {}
set warning {}
foreach line [concat [lines_matching $reports/3_check_setup.txt {\S}] [list end]] {
    if {[string match "  *" $line]} {
        if {![regexp {^\s+spare_\d+_\d+_flop/} $line]} { lappend warning $line }
        continue
    }
    if {[llength $warning] > 1 || ([llength $warning] == 1 && ![regexp {There (are|is) \d+ (unclocked|unconstrained)} [lindex $warning 0]])} {
        lappend found {*}$warning
    }
    set warning [list $line]
}
if {[llength $found]} {
    fail "check_setup: [lindex $found 0] ([llength $found] lines in 3_check_setup.txt)"
}

# CONSTRAINTS THAT MATCH NOTHING
set found [lines_matching $reports/3_place_sdc.log {(?i)warning|error}]
if {[llength $found]} {
    fail "constraints: [lindex $found 0] ([llength $found] lines in 3_place_sdc.log)"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeram7_256x32}} {
        fail "macro $name: master [[$inst getMaster] getName] is not in the memory release"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name: placement status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name: outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name: origin off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name: overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 14} {
    fail "macros: [llength $macros] placed, 14 expected"
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_supplies < 5} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    fail "supplies: $open_supplies supply pins off their nets"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/3_grid_$net.rpt} message]} {
        fail "power grid $net: $message"
    }
}

if {[llength $failures]} {
    error "[llength $failures] CI checks failed"
}
puts "CI checks passed: constraints, endpoints, macros, supplies"
