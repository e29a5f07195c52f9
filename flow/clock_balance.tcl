set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster $::env(FTNR_CLOCK_BUFFER)]
set delay_buffer $::env(FTNR_DELAY_BUFFER)
set leaf_radius [expr {round($::env(FTNR_LEAF_RADIUS) * $dbu)}]
set balance_window [dict create clk $::env(FTNR_BALANCE_WINDOW) hclk $::env(FTNR_HCLK_BALANCE_WINDOW)]

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}

# CLOCK SINKS
# Register and SRAM clock pins, as the timer lists them, with the cells that
# drive them directly. A driver whose net also feeds other tree cells is
# left out of the balance. The spare flops have their clock tied low.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc clock_sinks {} {
    global sink_pins
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[tied_low $iterm]} {
            if {![string match spare_* [[$iterm getInst] getName]]} {
                error "clock balance: [pin_name $iterm] is tied and belongs to no spare"
            }
            continue
        }
        lappend sinks $iterm
        set sink_pins($iterm) $pin
    }
    return $sinks
}

proc leaf_drivers {sinks} {
    set leaves [dict create]
    foreach iterm $sinks {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                dict lappend leaves [[$driver getInst] getName] $iterm
            }
        }
    }
    return $leaves
}

# A leaf net may also carry the tree builder's dummy loads, cells whose
# output drives nothing.
proc sinks_only {output} {
    set others 0
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output || ![$iterm isInputSignal]} continue
        if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
        set load [output_iterm [$iterm getInst]]
        if {$load ne "NULL" && [$load getNet] ne "NULL"} { incr others }
    }
    return [expr {$others == 0}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock gate or port above a tree cell
proc gate_above {inst} {
    while {1} {
        set net [[clock_input $inst] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [$net getName] }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set inst $driver
    }
}

# FAR SINKS
# The tree builder's leaf clusters can keep a few sinks far from their
# buffer, whose wire then runs on M2 and M3 and misses the clock slew limit
# after routing. Such a sink moves to the nearest leaf buffer below the
# same clock gate. Where there is none within the radius, the far sinks get
# a buffer of their own, fed from the same net as their old one.
set sinks [clock_sinks]
set leaves [leaf_drivers $sinks]
set candidates [dict create]
dict for {name pins} $leaves {
    set driver [$block findInst $name]
    if {[$driver getMaster] ne $clock_buffer} continue
    dict lappend candidates [gate_above $driver] [list $driver [inst_centre $driver]]
}
set moved 0
set added 0
dict for {name pins} $leaves {
    set driver [$block findInst $name]
    if {[$driver getMaster] ne $clock_buffer} continue
    set centre [inst_centre $driver]
    set gate [gate_above $driver]
    set far {}
    foreach iterm $pins {
        set sink [inst_centre [$iterm getInst]]
        if {[distance $centre $sink] <= $leaf_radius} continue
        set nearest ""
        set best $leaf_radius
        foreach candidate [dict get $candidates $gate] {
            lassign $candidate other other_centre
            if {$other eq $driver} continue
            set gap [distance $other_centre $sink]
            if {$gap <= $best} {
                set best $gap
                set nearest $other
            }
        }
        if {$nearest eq ""} {
            lappend far $iterm
            continue
        }
        $iterm disconnect
        $iterm connect [[output_iterm $nearest] getNet]
        incr moved
    }
    set input_net [[$driver findITerm A] getNet]
    while {[llength $far]} {
        set seed [inst_centre [[lindex $far 0] getInst]]
        set group {}
        set rest {}
        foreach iterm $far {
            if {[distance $seed [inst_centre [$iterm getInst]]] <= $leaf_radius} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set far $rest
        set x 0
        set y 0
        foreach iterm $group {
            lassign [inst_centre [$iterm getInst]] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        incr added
        set buffer [odb::dbInst_create $block $clock_buffer ${name}_far_$added]
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_far_${added}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            incr moved
        }
    }
}
puts "clock balance: $moved far sinks moved, $added new leaf buffers"

# CLOCK NET SLEW AT TT
# Sign-off limits the clock pin slew at TT, and on the M3 estimate the
# leaves read up to 1.4 times lower than after routing. A leaf net whose
# slowest sink is over the target at TT is split, the far half of its loads
# going to a copy of its driver at their centre, fed from the driver's own
# input, so that no branch gains a level. The nets above the leaves are
# left alone, since the router puts them on M4 to M7 and splitting them
# raised the insertion delay by 125 ps.
set typical [sta::find_scene typical]
set slew_target $::env(FTNR_CLOCK_SLEW_TARGET)

proc typical_slew {pin} {
    global typical
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $typical] max 0 3])}]
        }
    }
    return $worst
}

# Clock buffers of the tree, found from the clock ports through buffers,
# inverters and gates
proc tree_buffers {} {
    global clock_buffer
    set block [ord::get_db_block]
    set buffers {}
    set nets {}
    foreach port {clk hclk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
                set output [output_iterm $inst]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                if {[$inst getMaster] eq $clock_buffer || [string match ICG* [[$inst getMaster] getName]]} { lappend buffers $inst }
                lappend next [$output getNet]
            }
        }
        set nets $next
    }
    return $buffers
}

# A net is cut at the median of the longer side of its loads' box. The far
# half goes to a copy of the driver at their centre, fed from the driver's
# own inputs, so that no branch gains a level.
set split 0
proc split_loads {driver loads} {
    global split
    set xs [lmap iterm $loads { lindex [inst_centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $loads { lindex [inst_centre [$iterm getInst]] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -integer -indices [expr {$axis == 0 ? $xs : $ys}]]
    set half [expr {[llength $loads] / 2}]
    set near_low [expr {[lindex [inst_centre $driver] $axis] <= [lindex [expr {$axis == 0 ? $xs : $ys}] [lindex $order $half]]}]
    set far_indices [expr {$near_low ? [lrange $order $half end] : [lrange $order 0 [expr {$half - 1}]]}]
    set x 0
    set y 0
    foreach index $far_indices {
        incr x [lindex $xs $index]
        incr y [lindex $ys $index]
    }
    incr split
    set copy [odb::dbInst_create [ord::get_db_block] [$driver getMaster] [$driver getName]_split_$split]
    $copy setLocation [expr {$x / [llength $far_indices]}] [expr {$y / [llength $far_indices]}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create [ord::get_db_block] [$driver getName]_split_${split}_net]
    $copy_net setSigType CLOCK
    foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet] }
    }
    [output_iterm $copy] connect $copy_net
    foreach index $far_indices {
        set iterm [lindex $loads $index]
        $iterm disconnect
        $iterm connect $copy_net
    }
    return $copy
}

set_propagated_clock [all_clocks]
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set round_split 0
    set worst_net ""
    set worst_slew 0.0
    foreach driver [tree_buffers] {
        set net [[output_iterm $driver] getNet]
        set loads {}
        set sinks 0
        set slowest 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            if {[regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
            incr sinks
            set slowest [expr {max($slowest, [typical_slew [sta::find_pin [pin_name $iterm]]])}]
        }
        if {$sinks == 0} continue
        if {$slowest > $worst_slew} {
            set worst_slew $slowest
            set worst_net [$net getName]
        }
        if {$slowest <= $slew_target || [llength $loads] < 2} continue

        split_loads $driver $loads
        incr round_split
    }
    puts [format "clock slew round %d: worst sink %.1f ps at TT on %s, %d leaves split" $round $worst_slew $worst_net $round_split]
    if {$round_split == 0} break
}
puts "clock slew: $split leaves split against $slew_target ps at TT"

# TAPS OVER THEIR LIMIT
# The leaf copies above hang on the tap nets, which then carry up to twice
# the tap limit (24 gates on one tap, 74.5 ps at TT). A tap over the limit
# is cut the same way, its copy fed from the same column buffer and given
# the taps' spacing rule. Every tap then moves to the centre of its loads,
# and a column that drives more taps than its limit takes the root's
# master.
proc input_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

set tap_limit $::env(FTNR_TAP_SINKS)
set tap_splits 0
set taps {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_tap_* [$inst getName]]} { lappend taps $inst }
}
while {[llength $taps]} {
    set tap [lindex $taps 0]
    set taps [lrange $taps 1 end]
    set loads [input_loads $tap]
    if {[llength $loads] <= $tap_limit} continue
    set copy [split_loads $tap $loads]
    assign_ndr -ndr clock_tap -net [[[$copy findITerm Y] getNet] getName]
    incr tap_splits
    lappend taps $tap $copy
}
set columns_upsized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_tap_* $name]} {
        set x 0
        set y 0
        set loads [input_loads $inst]
        foreach iterm $loads {
            lassign [inst_centre [$iterm getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    } elseif {[string match clkbuf_column_* $name] && [llength [input_loads $inst]] > $::env(FTNR_COLUMN_TAPS)} {
        $inst swapMaster [[ord::get_db] findMaster [lindex [split $::env(FTNR_TRUNK_BUFFERS) ,] 0]]
        incr columns_upsized
    }
}
puts "clock taps: $tap_splits taps split against $tap_limit sinks, $columns_upsized columns upsized"

# LATE ARRIVALS AT SS
# The latest rise at each sink and the clock that it comes from
proc late_arrivals {sinks} {
    global sink_pins
    set arrivals [dict create]
    foreach iterm $sinks {
        set name [pin_name $iterm]
        set vertex [lindex [$sink_pins($iterm) vertices] 0]
        set paths [$vertex path_iterator rise max]
        set worst ""
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ slow \^max (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
            set arrival [sta::time_sta_ui [$path arrival]]
            if {$worst eq "" || $arrival > $worst} { set worst $arrival }
        }
        $paths finish
        if {$worst eq ""} { error "clock balance: no late arrival at $name" }
        dict set arrivals $name [list $clock $worst]
    }
    return $arrivals
}

# LEAF BALANCE
# The tree builder balances the gated branches against the free ones only
# coarsely. A leaf whose earliest sink lies more than its clock's window
# below the latest register of that clock gets a delay buffer in front of
# its driver, one round at a time, while the shortfall is more than half a
# buffer's delay. hclk has the smaller window, because routing added 13 ps
# to its estimated spread and its limit is 31.2 ps. An SRAM gate is held
# to the mean of the registers instead, since the SRAM clock pins are
# judged against that mean; the SRAM taps of the trunk reach it early.
proc sram_pin {iterm} {
    return [[[$iterm getInst] getMaster] isBlock]
}
set_propagated_clock [all_clocks]
set sinks [clock_sinks]
set buffer_delay $::env(FTNR_DELAY_BUFFER_PS)
set inserted 0
set skipped 0
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals [late_arrivals $sinks]
    set latest [dict create]
    set total [dict create]
    set count [dict create]
    foreach iterm $sinks {
        if {[sram_pin $iterm]} continue
        lassign [dict get $arrivals [pin_name $iterm]] clock arrival
        if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} { dict set latest $clock $arrival }
        dict incr count $clock
        if {![dict exists $total $clock]} { dict set total $clock 0.0 }
        dict set total $clock [expr {[dict get $total $clock] + $arrival}]
    }
    set round_inserted 0
    dict for {name pins} [leaf_drivers $sinks] {
        set earliest ""
        set srams 0
        foreach iterm $pins {
            lassign [dict get $arrivals [pin_name $iterm]] clock arrival
            if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
            incr srams [sram_pin $iterm]
        }
        if {$srams} {
            set shortfall [expr {[dict get $total $clock] / [dict get $count $clock] - $earliest}]
        } else {
            set shortfall [expr {[dict get $latest $clock] - [dict get $balance_window $clock] - $earliest}]
        }
        if {$shortfall <= $buffer_delay / 2} continue
        set driver [$block findInst $name]
        if {![sinks_only [output_iterm $driver]]} {
            if {$round == 1} { incr skipped }
            continue
        }
        set input [clock_input $driver]
        lassign [inst_centre $driver] x y
        incr inserted
        incr round_inserted
        insert_buffer -buffer_cell $delay_buffer -net [get_nets -of_objects [sta::find_pin [pin_name $input]]] \
            -load_pins [sta::find_pin [pin_name $input]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_delay_$inserted -net_name clock_delay_net_$inserted
    }
    puts [format "clock balance round %d: latest register %.1f ps on clk, %.1f ps on hclk, clk register mean %.1f ps, %d delay buffers" \
        $round [dict get $latest clk] [dict get $latest hclk] [expr {[dict get $total clk] / [dict get $count clk]}] $round_inserted]
    if {$round == 1} {
        # the five latest sinks
        set order [lsort -real -decreasing -stride 2 -index {1 1} $arrivals]
        foreach {name info} [lrange $order 0 9] { puts "  late sink $name $info" }
    }
    if {$round_inserted == 0} break
}
foreach inst [$block getInsts] {
    if {[string match *clock_delay_* [$inst getName]]} { $inst setPlacementStatus PLACED }
}
puts "clock balance: $inserted delay buffers, $skipped mixed drivers left alone"
