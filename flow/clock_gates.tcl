set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_limit $::env(FTNR_GATE_SINKS)
set gate_span [expr {round($::env(FTNR_GATE_SPAN) * $dbu)}]

proc sink_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Halves a list of pins at the median of the longer side of their box.
proc sink_halves {iterms} {
    set xs [lmap iterm $iterms { lindex [sink_centre [list $iterm]] 0 }]
    set ys [lmap iterm $iterms { lindex [sink_centre [list $iterm]] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set order [lsort -integer -indices [expr {$width >= $height ? $xs : $ys}]]
    set half [expr {[llength $iterms] / 2}]
    return [list [lmap index [lrange $order 0 [expr {$half - 1}]] { lindex $iterms $index }] \
        [lmap index [lrange $order $half end] { lindex $iterms $index }] [expr {max($width, $height)}]]
}

# Splits pins until each group holds at most limit pins within span (dbu).
proc sink_groups {iterms limit span} {
    lassign [sink_halves $iterms] low high size
    if {[llength $iterms] <= 1 || ([llength $iterms] <= $limit && $size <= $span)} {
        return [list $iterms]
    }
    return [concat [sink_groups $low $limit $span] [sink_groups $high $limit $span]]
}

# SRAM CLOCK GATES
# Each SRAM's gate moves beside the SRAM's clock pin, so that the gate
# drives the 25 fF pin over a short wire and the tree reaches the gate
# instead of the pin.
set sram_gate [[ord::get_db] findMaster $::env(FTNR_SRAM_GATE)]
set moved_srams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    $gate swapMaster $sram_gate
    set box [$pin getBBox]
    set macro [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    $gate setLocation $x [expr {[$macro yMax] + round(0.27 * $dbu)}]
    $gate setPlacementStatus PLACED
    incr moved_srams
}

# REGISTER CLOCK GATES
# A gate drives its registers without a buffer below it, so each gate is
# cloned until every copy has at most FTNR_GATE_SINKS registers within
# FTNR_GATE_SPAN, and every copy stands at the centre of its registers. The
# copies share the gate's clock, enable and test enable nets; the enable net
# is repaired for its longer wire after the tree.
set register_gate [[ord::get_db] findMaster $::env(FTNR_REGISTER_GATE)]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} { lappend gates $inst }
}
set clones 0
foreach gate $gates {
    $gate swapMaster $register_gate
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] == 0} continue
    set groups [sink_groups $sinks $gate_limit $gate_span]
    set first 1
    foreach group $groups {
        if {$first} {
            set copy $gate
            set first 0
        } else {
            incr clones
            set copy [odb::dbInst_create $block $register_gate "[$gate getName]_copy_$clones"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_copy_$clones"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
        }
        lassign [sink_centre $group] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
}
puts "clock gates: $moved_srams SRAM gates moved, [llength $gates] register gates moved, $clones copies added"
