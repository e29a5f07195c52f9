# ROUTED PATCH NETS
# Wire, capacitance and worst pin slew of every net that the ECO routed, at
# the corner given, from the parasitics read in this session.
proc report_patch_nets {nets_file corner path} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set out [open $path w]
    puts $out [format "%-36s %-24s %5s %9s %9s %9s %9s" net driver pins span_um wire_fF cap_fF slew_ps]
    set count 0
    foreach name [split [string trim [exec cat $nets_file]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "routed net $name is not in the database"
        }
        set driver ""
        set pins 0
        set worst 0.0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            incr pins
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
            }
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
        # The command runs in the caller's frame, so it goes in as a list.
        with_output_to_variable text [list report_net -corner $corner [string map {[ \[ ] \]} [$net getName]]]
        if {![regexp {Wire capacitance: (?:\S+-)?(\S+)} $text -> wire_cap] || ![regexp {Total capacitance: (?:\S+-)?(\S+)} $text -> cap]} {
            error "no capacitance of $name in report_net: $text"
        }
        puts $out [format "%-36s %-24s %5d %9.1f %9.2f %9.2f %9.1f" $name $driver $pins $span $wire_cap $cap $worst]
        incr count
    }
    close $out
    puts "patch nets: $count reported in $path"
}
