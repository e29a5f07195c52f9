set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_buffer [[ord::get_db] findMaster $::env(FTNR_CLOCK_BUFFER)]
set leaf_limit $::env(FTNR_LEAF_SINKS)
set leaf_span [expr {round($::env(FTNR_LEAF_SPAN) * $dbu)}]
set tap_limit $::env(FTNR_TAP_SINKS)
lassign [split $::env(FTNR_TRUNK_BUFFERS) ,] root_master feed_master branch_master slice_master column_master tap_master

proc clock_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

proc drive {buffer iterms} {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc mean_y {insts} {
    set y 0
    foreach inst $insts {
        incr y [lindex [$inst getLocation] 1]
    }
    return [expr {$y / double([llength $insts])}]
}

# Splits pins into count groups, halving the largest group each time.
proc split_count {iterms count} {
    set groups [list $iterms]
    while {[llength $groups] < $count} {
        set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $groups]
        lassign [sink_halves [lindex $groups 0]] low high
        set groups [concat [lrange $groups 1 end] [list $low $high]]
    }
    return $groups
}

# SINKS OF THE TRUNK
# The gates and the ungated registers of clk, which the port drives
# directly until now. The ungated registers get leaf buffers of their own,
# in groups of at most FTNR_LEAF_SINKS within FTNR_LEAF_SPAN.
set port [$block findBTerm clk]
set port_net [$port getNet]
set tops {}
set ungated {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend tops $iterm
    } else {
        lappend ungated $iterm
    }
}
set leaves 0
foreach group [sink_groups $ungated $leaf_limit $leaf_span] {
    incr leaves
    lassign [sink_centre $group] x y
    set buffer [clock_buffer $::env(FTNR_CLOCK_BUFFER) clkbuf_regs_$leaves $x $y]
    drive $buffer $group
    lappend tops [$buffer findITerm A]
}

# The clock pins of the SRAM gates, which drive a macro's clock pin
proc sram_gate_pin {iterm} {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} { return 0 }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} { return 1 }
        }
    }
    return 0
}

# TAPS AND H-TREE
# The core is cut into eight slices along the strip. The sinks of a slice
# are split into taps of at most FTNR_TAP_SINKS, at least two, each at the
# centre of its sinks. A column buffer at the slice's centre drives its
# taps, and the slices join in a binary tree whose buffers stand at the
# midpoints between their children along the strip, so that every branch
# from the root to a tap has the same length of trunk along x.
# The SRAM gates of a slice get taps of their own, one for each pair of
# neighbouring gates. A gate and its 25 fF macro pin take about 20 ps more
# than a register gate or leaf buffer and its registers, so the SRAM gates
# must be reached earlier than the others, and a lightly loaded tap is
# faster than a shared one. The leaf balance then delays each SRAM gate
# to the register mean (flow/clock_balance.tcl).
set core [$block getCoreArea]
set x0 [$core xMin]
set width [expr {double([$core xMax] - $x0)}]
set columns {}
set taps 0
set sram_taps 0
for {set slice 0} {$slice < 8} {incr slice} {
    set low [expr {$x0 + $slice * $width / 8}]
    set high [expr {$x0 + ($slice + 1) * $width / 8}]
    set members {}
    set sram_members {}
    foreach iterm $tops {
        set x [lindex [sink_centre [list $iterm]] 0]
        if {$x >= $low && ($x < $high || $slice == 7)} {
            if {[sram_gate_pin $iterm]} {
                lappend sram_members $iterm
            } else {
                lappend members $iterm
            }
        }
    }
    set count [expr {max(2, int(ceil([llength $members] / double($tap_limit))))}]
    set groups [split_count $members $count]
    if {[llength $sram_members]} {
        set groups [concat $groups [split_count $sram_members [expr {int(ceil([llength $sram_members] / 2.0))}]]]
    }
    set slice_taps {}
    foreach group $groups {
        if {[llength $group] == 0} continue
        incr taps
        if {[sram_gate_pin [lindex $group 0]]} { incr sram_taps }
        lassign [sink_centre $group] x y
        set tap [clock_buffer $tap_master clkbuf_tap_$taps $x $y]
        drive $tap $group
        lappend slice_taps $tap
    }
    set column [clock_buffer $column_master clkbuf_column_$slice [expr {($low + $high) / 2}] [mean_y $slice_taps]]
    drive $column [lmap tap $slice_taps { $tap findITerm A }]
    lappend columns $column
}
set level $columns
set names [list $slice_master slice $branch_master branch]
foreach {master name} $names {
    set next {}
    foreach {left right} $level {
        set x [expr {([lindex [$left getLocation] 0] + [lindex [$right getLocation] 0]) / 2.0}]
        set buffer [clock_buffer $master clkbuf_${name}_[llength $next] $x [mean_y [list $left $right]]]
        drive $buffer [list [$left findITerm A] [$right findITerm A]]
        lappend next $buffer
    }
    set level $next
}

# ROOT AT THE PIN
# The root stands under the clk pin and reaches each branch buffer, a
# quarter of the strip away, through a feed buffer halfway, so that no
# trunk net is longer than about 70 um.
set pin_box [$port getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMax] - round(1.0 * $dbu)}]
set root [clock_buffer $root_master clkbuf_root $root_x $root_y]
set feeds {}
foreach branch $level {
    lassign [$branch getLocation] x y
    set feed [clock_buffer $feed_master clkbuf_feed_[llength $feeds] [expr {($x + $root_x) / 2.0}] [expr {($y + $root_y) / 2.0}]]
    drive $feed [list [$branch findITerm A]]
    lappend feeds $feed
}
drive $root [lmap feed $feeds { $feed findITerm A }]
[$root findITerm A] connect $port_net
puts "clock trunk: $leaves leaf buffers, $taps taps in 8 slices ($sram_taps for SRAM gates), [llength $tops] trunk sinks"

# TRUNK RULE
# The trunk nets, root to column, and the tap nets get double spacing. The
# layers' width tables allow no double width (M4 and M5 take 24 nm, then
# 120 nm), and a double-width trunk left the router 138 violations on
# those nets that it could not clear.
create_ndr -name clock_trunk -spacing {M2:M7 *2}
create_ndr -name clock_tap -spacing {M2:M7 *2}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_regs_* $name]} continue
    set rule [expr {[string match clkbuf_tap_* $name] ? "clock_tap" : "clock_trunk"}]
    assign_ndr -ndr $rule -net [[[$inst findITerm Y] getNet] getName]
}
