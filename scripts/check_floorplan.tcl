# Usage: openroad -exit -no_init scripts/check_floorplan.tcl (FTNR_DB names the
# placed database, default build/flow/results/3_place.odb; run from the project root)
set database [expr {[info exists ::env(FTNR_DB)] ? $::env(FTNR_DB) : "build/flow/results/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}
proc um {value} { return [expr {double($value) / $::dbu}] }

# FLOW SETTINGS
foreach file {flow/config.mk flow/stages.mk} {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { set setting($name) $value }
    }
    close $channel
}
# Die and core as fixed at RTL freeze, in um
set frozen_die {0.000 0.000 414.180 82.890}
set frozen_core {0.540 0.540 413.640 82.350}
proc three_places {values} { return [lmap value $values {format %.3f $value}] }
check {[three_places $setting(FTNR_DIE_AREA)] eq $frozen_die} "die set to $setting(FTNR_DIE_AREA)"
check {[three_places $setting(FTNR_CORE_AREA)] eq $frozen_core} "core set to $setting(FTNR_CORE_AREA)"
check {$setting(FTNR_CHAIN_LIMIT) <= 800} "chain limit set to $setting(FTNR_CHAIN_LIMIT) flops"
check {$setting(MAX_ROUTING_LAYER) eq "M7"} "top signal layer set to $setting(MAX_ROUTING_LAYER)"
check {$setting(FTNR_PIN_LAYER) eq "M9"} "supply pins set on $setting(FTNR_PIN_LAYER)"

# OUTLINE AND UTILIZATION
proc box_um {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [um $value]}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
check {[box_um $die] eq $frozen_die} "die [box_um $die] um, frozen [join $frozen_die { }]"
check {[box_um $core] eq $frozen_core} "core [box_um $core] um, frozen [join $frozen_core { }]"
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {$die_width / $die_height}]
check {abs($aspect - 5.0) < 0.05} "die [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.3f $aspect]"
set synth_cells [[odb::dbDoubleProperty_find $block ftnr_synth_cell_area] getValue]
set synth_macros [[odb::dbDoubleProperty_find $block ftnr_synth_macro_area] getValue]
puts "note: starting utilization [format %.3f [expr {($synth_cells + $synth_macros) / $core_area}]] from the synthesized area, 0.52 at RTL freeze"
set placed 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set placed [expr {$placed + [um [$box getDX]] * [um [$box getDY]]}]
}
puts "note: placed utilization [format %.3f [expr {$placed / $core_area}]] with scan, taps and repair"

# MACRO ROW
set expected {
    u_win0_i MY u_win0_q R0 u_win1_i MY u_win1_q R0 u_win2_i MY u_win2_q R0 u_win3_i MY u_win3_q R0
    u_fm0_i MY u_fm0_q R0 u_fm1_i MY u_fm1_q R0 u_llr0 MY u_llr1 R0
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [list [[$inst getBBox] xMin] $inst] }
}
set macros [lsort -integer -index 0 $macros]
check {[llength $macros] == 14} "[llength $macros] macros in the row"
set previous ""
set index 0
foreach {wrapper orient} $expected {
    set inst [lindex $macros $index 1]
    incr index
    if {$inst eq ""} break
    set name [$inst getName]
    set box [$inst getBBox]
    check {$name eq "$wrapper/u_macro"} "position $index holds $name, expected $wrapper/u_macro"
    check {[$inst getOrient] eq $orient} "$name orientation [$inst getOrient], expected $orient"
    check {[$box yMin] - [$core yMin] < [[$inst getMaster] getHeight] / 100} "$name stands on the south edge of the core"
    check {[[$inst getMaster] getName] in {fakeram_256x64 fakeram7_256x32}} "$name is a [[$inst getMaster] getName]"
    if {$previous ne ""} {
        set space [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        if {$orient eq "R0"} {
            check {abs($space - $setting(FTNR_PIN_CHANNEL)) < 0.1} "pin channel of [format %.2f $space] um west of $name"
        } else {
            check {abs($space - $setting(FTNR_PAIR_GAP)) < 0.1} "gap of [format %.2f $space] um west of $name"
        }
    }
    set previous $inst
}

# KEEP-OUTS
set halo_x [[odb::dbDoubleProperty_find $block ftnr_halo_x] getValue]
set halo_y [[odb::dbDoubleProperty_find $block ftnr_halo_y] getValue]
check {$halo_x == $setting(FTNR_PIN_CHANNEL) / 2.0 && $halo_y == $setting(FTNR_PAIR_GAP)} \
    "halo $halo_x um beside and $halo_y um above the macros"
set keepouts {}
foreach item $macros {
    set box [[lindex $item 1] getBBox]
    lappend keepouts [list [expr {[$box xMin] - int($halo_x * $dbu)}] [$box yMin] \
        [expr {[$box xMax] + int($halo_x * $dbu)}] [expr {[$box yMax] + int($halo_y * $dbu)}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            if {$intruders < 3} { puts "  [$inst getName] lies in a macro keep-out" }
            incr intruders
        }
    }
}
check {$intruders == 0} "$intruders cells inside macro keep-outs"

# PIN SIDES
proc side {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set middle [expr {$die_width / 2.0}]
set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        puts "  $name has no pin"
        incr wrong
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set layer [[$box getTechLayer] getName]
    switch -glob $name {
        clk - rst_n { set ok [expr {[side $bterm] eq "north" && abs($x - $middle) < 10}] }
        hclk - hrst_n - ahb_* { set ok [expr {[side $bterm] eq "north" && $x < 100}] }
        smp_* - scan_* { set ok [expr {[side $bterm] eq "west"}] }
        llr_* { set ok [expr {[side $bterm] eq "east"}] }
        default { set ok 0 }
    }
    if {![regexp {^M[1-7]$} $layer]} { set ok 0 }
    if {!$ok} {
        if {$wrong < 5} { puts "  $name: [side $bterm] edge at x = [format %.1f $x] um on $layer" }
        incr wrong
    }
}
check {$wrong == 0} "$wrong signal pins off their edge, region or layers M1 to M7"

# ROUTING LAYERS
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > 7} { incr high }
    }
}
check {$high == 0} "$high signal wires above M7"
foreach supply {VDD VSS} {
    set layers {}
    foreach bpin [[$block findBTerm $supply] getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    check {[lsort -unique $layers] eq "M9"} "$supply pins on [lsort -unique $layers]"
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers to each SI, and
# each flop's domain is the clock port that its clock pin traces back to.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc next_stops {net} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend stops $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend stops $inst
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stops {*}[next_stops [$output getNet]]
                }
            }
        }
    }
    return $stops
}
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set next [$driver findITerm $input]
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}
# Spare flops stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
set chained 0
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set length 0
    set domains {}
    set last ""
    set stops [expr {[$port getNet] eq "NULL" ? {} : [next_stops [$port getNet]]}]
    while {[llength $stops] == 1 && [string match *dbInst* [lindex $stops 0]] && $length <= $scan_flops} {
        set last [lindex $stops 0]
        incr length
        lappend domains [clock_root $last]
        set stops [next_stops [[$last findITerm QN] getNet]]
    }
    set domains [lsort -unique $domains]
    set end [expr {[llength $stops] == 1 ? [[lindex $stops 0] getName] : "[llength $stops] loads"}]
    if {[llength $stops] > 1} {
        puts "  after [$last getName]: [join [lmap stop $stops {$stop getName}] {, }]"
    }
    check {$end eq "scan_out\[$index\]"} "chain $index ends at $end"
    check {$length > 0 && $length <= $setting(FTNR_CHAIN_LIMIT)} "chain $index holds $length flops"
    check {[llength $domains] == 1 && [lindex $domains 0] in {clk hclk}} "chain $index runs on [join $domains { and }]"
    if {$last ne ""} {
        check {![regexp {sync[^/]*/meta\$} [$last getName]]} "chain $index ends on [$last getName]"
    }
    incr chained $length
    incr index
}
check {$chained == $scan_flops} "$chained of $scan_flops scan flops on the chains"

puts "$failures checks failed"
if {$failures} { exit 1 }
