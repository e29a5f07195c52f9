# Usage: openroad -exit -no_init scripts/clock_tree_levels.tcl (FTNR_DB names
# the database, FTNR_SPEF its parasitics or nothing for a placement estimate,
# FTNR_REPORT_DIR the folder for clock_levels.txt and clock_cells.txt)
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set database [setting FTNR_DB build/flow/results/7_eco.odb]
set spef [setting FTNR_SPEF ""]
set report_dir [setting FTNR_REPORT_DIR build/checks]

proc fail {message} {
    puts "clock-tree-levels: FAIL, $message"
    exit 1
}

if {![file readable $database]} { fail "$database is missing" }
if {$spef ne "" && ![file readable $spef]} { fail "$spef is missing" }
file mkdir $report_dir

# LIBRARIES, DESIGN AND CONSTRAINTS
if {[catch {source $::env(FTNR_ROOT)/flow/load_corners.tcl} message]} { fail "Liberty: $message" }
if {[catch {read_db $database} message]} { fail "$database: $message" }
if {[catch {read_sdc $::env(FTNR_ROOT)/constraints/ftnr_func.sdc} message]} { fail "constraints: $message" }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} { fail "the time unit is not 1 ps" }

# PARASITICS
# Only the SS corner is reported, so the SPEF is read for it alone. Without
# a SPEF the clock nets are estimated on M3, as the tree stage does.
if {$spef ne ""} {
    if {[catch {read_spef -corner slow $spef} message]} { fail "$spef: $message" }
    set parasitics "SPEF [file normalize $spef]"
} else {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M3
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires on M3"
}

# CELL ROLES
proc cell_role {master} {
    global roles
    set name [$master getName]
    if {![info exists roles($name)]} {
        set cell [sta::find_liberty_cell $name]
        if {[$master isBlock]} {
            set roles($name) sram
        } elseif {$cell eq "NULL" || $cell eq ""} {
            set roles($name) unknown
        } elseif {[string match ICG* $name]} {
            set roles($name) gate
        } elseif {[$cell is_buffer] || [$cell is_inverter]} {
            set roles($name) buffer
        } else {
            set roles($name) other
        }
    }
    return $roles($name)
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# The spare flops have their clock tied low and belong to no tree. A tied
# clock pin on any other register fails.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set register_pins [dict create]
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[tied_low $iterm]} {
        if {![string match spare_* [[$iterm getInst] getName]]} { fail "$name is a tied clock pin outside the spares" }
        incr spare_flops
        continue
    }
    dict set register_pins $name $pin
}

# TREE WALK
# Each net records the level of its driver, the port being level 0, and a
# cell takes the level after that of the net on its input. A buffer or gate
# whose output drives nothing is a dummy load of the tree builder.
set domains {clk hclk}
set cells [dict create]
set nets [dict create]
set sinks [dict create]
set other_loads {}
foreach domain $domains {
    set port [$block findBTerm $domain]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no clock port $domain" }
    set box [$port getBBox]
    set port_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set ports $domain $port_xy
    set frontier [list [list [$port getNet] 0 $domain $port_xy]]
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net level driver driver_xy
            set net_name [$net getName]
            if {[dict exists $nets $net_name]} { fail "$net_name is reached twice" }
            set record [dict create domain $domain level $level driver $driver xy $driver_xy \
                loads 0 sinks {} cells {} dummies 0]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                dict incr record loads
                set inst [$iterm getInst]
                set name "[$inst getName]/[[$iterm getMTerm] getName]"
                set xy [pin_xy $iterm]
                if {[dict exists $register_pins $name]} {
                    if {[dict exists $sinks $name]} { fail "$name is reached by two clock nets" }
                    set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
                    dict set sinks $name [list $domain $net_name $kind {*}$xy]
                    dict lappend record sinks $name
                    continue
                }
                set role [cell_role [$inst getMaster]]
                if {$role ni {buffer gate}} {
                    lappend other_loads "$name ([[$inst getMaster] getName])"
                    continue
                }
                set output ""
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} { set output $pin }
                }
                set output_net [expr {$output eq "" ? "NULL" : [$output getNet]}]
                if {$output_net eq "NULL" || [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] < 2} {
                    set role dummy
                    dict incr record dummies
                }
                set cell_name [$inst getName]
                dict set cells $cell_name [dict create domain $domain level [expr {$level + 1}] role $role \
                    master [[$inst getMaster] getName] input $name xy $xy driver_xy $driver_xy fanout 0 net ""]
                dict lappend record cells $cell_name
                if {$role ne "dummy"} {
                    dict set cells $cell_name net [$output_net getName]
                    dict set cells $cell_name fanout [expr {[llength [$output_net getITerms]] - 1}]
                    lappend next [list $output_net [expr {$level + 1}] $cell_name [pin_xy $output]]
                }
            }
            dict set nets $net_name $record
        }
        set frontier $next
    }
}
if {[llength $other_loads]} {
    fail "clock nets reach [llength $other_loads] pins that are no register, buffer or gate: [lrange $other_loads 0 4]"
}
set outside [expr {[dict size $register_pins] - [dict size $sinks]}]
if {$outside != 0} { fail "$outside register clock pins are outside both trees" }

# Buffers that drive register or SRAM pins are the leaf drivers.
dict for {name record} $nets {
    if {[llength [dict get $record sinks]] == 0} continue
    set driver [dict get $record driver]
    if {[dict exists $cells $driver] && [dict get $cells $driver role] eq "buffer"} {
        dict set cells $driver role leaf-driver
    }
}

# WIRES
# Routed lengths are the centre lines of the wire segments, the rectangle's
# length less its width. A net without a wire gets the half perimeter of its
# driver and load pins.
set tech_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend tech_layers [$layer getName] }
}
proc layer_lengths {net} {
    global dbu
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isSegment]} continue
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            set length [expr {double(max($dx, $dy) - min($dx, $dy)) / $dbu}]
            set layer [[$shape getTechLayer] getName]
            dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
        }
    }
    return $lengths
}
set routed 0
set unrouted 0
dict for {name record} $nets {
    set net [$block findNet $name]
    set points [list [dict get $record xy]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend points [pin_xy $iterm] }
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lassign $box x0 y0 x1 y1
    dict set nets $name box $box
    dict set nets $name hpwl [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
    set lengths [layer_lengths $net]
    dict set nets $name layers $lengths
    if {[dict size $lengths]} {
        incr routed
        dict set nets $name wire [tcl::mathop::+ {*}[dict values $lengths]]
    } else {
        incr unrouted
        dict set nets $name wire [dict get $nets $name hpwl]
    }

    # Farthest sink from the driver pin
    lassign [dict get $record xy] dx dy
    set farthest 0.0
    foreach sink [dict get $record sinks] {
        lassign [dict get $sinks $sink] - - - sx sy
        set farthest [expr {max($farthest, double(abs($sx - $dx) + abs($sy - $dy)) / $dbu)}]
    }
    dict set nets $name farthest $farthest
}
if {$routed && $unrouted} { fail "$unrouted of [dict size $nets] clock nets have no wire in a routed database" }
set wire_source [expr {$routed ? "routed wires" : "HPWL, no routed wires"}]

# ARRIVALS
# The late rise at a pin from the rising clock edge at SS, from the timer's
# path tags (index, corner, transition and side, clock, clock edge).
proc late_arrival {name domain} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { fail "no timing pin $name" }
    set edge [[sta::find_clock $domain] time rise]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set found {}
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\d+ (\S+) ([\^v])(min|max) (\S+) ([\^v]) \(clock (prop|ideal)\)} $tag -> corner rise side clock clock_edge mode]} {
            $paths finish
            fail "path tag at $name not understood: $tag"
        }
        if {$corner ne "slow" || $clock ne $domain || $clock_edge ne "^"} continue
        if {$mode ne "prop"} { fail "$domain is not propagated at $name" }
        lappend found [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    }
    $paths finish
    if {![llength $found]} { fail "no late arrival of a rising $domain edge at $name at SS" }
    return [tcl::mathfunc::max {*}$found]
}
sta::worst_slack_cmd max
dict for {name cell} $cells {
    dict set cells $name arrival [late_arrival [dict get $cell input] [dict get $cell domain]]
}
set sink_arrivals [dict create]
dict for {name sink} $sinks {
    dict set sink_arrivals $name [late_arrival $name [lindex $sink 0]]
}

# LEVELS TABLE
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}
set out [open $report_dir/clock_levels.txt w]
proc show {line} {
    global out
    puts $line
    puts $out $line
}
show "clock tree levels of [file normalize $database]"
show "parasitics: $parasitics; wire lengths: $wire_source"
show "spare flops left out, their clock tied low: $spare_flops"
show ""
show "LEVELS (cells at each level, arrival is the late rise at SS at the cell inputs in ps, dummies included;"
show "fanout counts the loads of the cells that drive a net; wire is the nets that the level drives, um)"
show [format "%-5s %5s %6s %5s %5s %6s %6s | %6s %5s | %9s %6s %5s | %7s %7s | %s" \
    clock level cells bufs gates leafdr dummy "fanout" max "wire um" regs srams mean max masters]
foreach domain $domains {
    set levels [dict create]
    dict for {name cell} $cells {
        if {[dict get $cell domain] eq $domain} { dict lappend levels [dict get $cell level] $name }
    }
    set port_net [[[$block findBTerm $domain] getNet] getName]
    set record [dict get $nets $port_net]
    show [format "%-5s %5d %6s %5s %5s %6s %6s | %6d %5s | %9.1f %6s %5s | %7s %7s | %s" $domain 0 pin "" "" "" "" \
        [dict get $record loads] "" [dict get $record wire] "" "" "" "" "port $domain"]
    foreach level [lsort -integer [dict keys $levels]] {
        set names [dict get $levels $level]
        set count [dict create buffer 0 gate 0 leaf-driver 0 dummy 0]
        set masters [dict create]
        set fanouts {}
        set wire 0.0
        set registers 0
        set srams 0
        foreach name $names {
            set cell [dict get $cells $name]
            dict incr count [dict get $cell role]
            dict incr masters [dict get $cell master]
            if {[dict get $cell role] eq "dummy"} continue
            lappend fanouts [dict get $cell fanout]
            set record [dict get $nets [dict get $cell net]]
            set wire [expr {$wire + [dict get $record wire]}]
            foreach sink [dict get $record sinks] {
                if {[lindex [dict get $sinks $sink] 2] eq "sram"} { incr srams } else { incr registers }
            }
        }
        set arrivals [lmap name $names { dict get $cells $name arrival }]
        set master_list [lmap {master number} [lsort -stride 2 -index 0 $masters] { string cat [regsub {_ASAP7_75t_} $master _] " " $number }]
        show [format "%-5s %5d %6d %5d %5d %6d %6d | %6s %5s | %9.1f %6d %5d | %7.1f %7.1f | %s" $domain $level [llength $names] \
            [dict get $count buffer] [dict get $count gate] [dict get $count leaf-driver] [dict get $count dummy] \
            [expr {[llength $fanouts] ? [median $fanouts] : "-"}] [expr {[llength $fanouts] ? [tcl::mathfunc::max {*}$fanouts] : "-"}] \
            $wire $registers $srams [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] [join $master_list ", "]]
    }
    foreach kind {register sram} {
        set arrivals {}
        set depths {}
        dict for {name sink} $sinks {
            if {[lindex $sink 0] ne $domain || [lindex $sink 2] ne $kind} continue
            lappend arrivals [dict get $sink_arrivals $name]
            lappend depths [expr {[dict get $nets [lindex $sink 1] level] + 1}]
        }
        if {![llength $arrivals]} continue
        show [format "%-5s %5s %6d %5s %5s %6s %6s | %6s %5s | %9s %6s %5s | %7.1f %7.1f | %s" $domain \
            "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" [llength $arrivals] "" "" "" "" "" "" "" "" "" \
            [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] "${kind} clock pins"]
    }
}

# LEAF NETS
# A leaf net drives register or SRAM clock pins. The distance is the
# Manhattan distance from the driver pin to the farthest sink pin.
set leaf_names [lsort -command {apply {{a b} {
    global nets
    expr {[dict get $nets $b farthest] < [dict get $nets $a farthest] ? -1 : 1}
}}} [dict keys [dict filter $nets script {name record} { expr {[llength [dict get $record sinks]] > 0} }]]]
proc layer_text {lengths} {
    global tech_layers
    set text {}
    foreach layer $tech_layers {
        if {[dict exists $lengths $layer]} { lappend text [format "%s %.1f" $layer [dict get $lengths $layer]] }
    }
    return [expr {[llength $text] ? [join $text ", "] : "unrouted"}]
}
show ""
show "LEAF NETS ([llength $leaf_names], farthest first; distances and lengths in um)"
show [format "%-5s %-52s %-48s %5s %5s %5s %8s %8s %8s  %s" clock net driver level sinks dummy farthest hpwl wire layers]
foreach name $leaf_names {
    set record [dict get $nets $name]
    set driver [dict get $record driver]
    show [format "%-5s %-52s %-48s %5d %5d %5d %8.1f %8.1f %8.1f  %s" [dict get $record domain] [string map {\\ ""} $name] \
        "[string map {\\ ""} $driver] ([regsub {_ASAP7_75t_} [dict get $cells $driver master] _])" \
        [dict get $record level] [llength [dict get $record sinks]] [dict get $record dummies] [dict get $record farthest] \
        [dict get $record hpwl] [dict get $record wire] [layer_text [dict get $record layers]]]
}

# WIRE BY LAYER
# The tree stage prices every clock net on M3. The split by layer shows
# how far the routed tree lies from that price.
show ""
show "CLOCK WIRE BY LAYER (um, $wire_source; trunk nets are the port and buffer nets that drive no register or SRAM pin)"
set used_layers {}
foreach layer $tech_layers {
    dict for {name record} $nets {
        if {[dict exists $record layers $layer]} {
            lappend used_layers $layer
            break
        }
    }
}
set tech_layers $used_layers
set header [format "%-5s %-6s %6s" clock nets count]
foreach layer $tech_layers { append header [format " %9s" $layer] }
show "$header [format { %9s %9s} total HPWL]"
foreach domain [concat $domains all] {
    foreach class {trunk leaf} {
        set sum [dict create]
        set hpwl 0.0
        set count 0
        dict for {name record} $nets {
            if {$domain ne "all" && [dict get $record domain] ne $domain} continue
            if {([llength [dict get $record sinks]] > 0) != ($class eq "leaf")} continue
            incr count
            set hpwl [expr {$hpwl + [dict get $record hpwl]}]
            dict for {layer length} [dict get $record layers] {
                dict set sum $layer [expr {([dict exists $sum $layer] ? [dict get $sum $layer] : 0.0) + $length}]
            }
        }
        set line [format "%-5s %-6s %6d" $domain $class $count]
        set total 0.0
        foreach layer $tech_layers {
            set length [expr {[dict exists $sum $layer] ? [dict get $sum $layer] : 0.0}]
            set total [expr {$total + $length}]
            append line [format " %9.1f" $length]
        }
        set total [expr {$routed ? [format %.1f $total] : "-"}]
        show "$line [format { %9s %9.1f} $total $hpwl]"
    }
}
close $out

# CELL DUMP
# Coordinates in database units, for the picture.
set dump [open $report_dir/clock_cells.txt w]
set die [$block getDieArea]
puts $dump "database [file normalize $database]"
puts $dump "dbu $dbu"
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach domain $domains {
    puts $dump "pin $domain [dict get $ports $domain]"
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "place"}]
    puts $dump "$kind [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
dict for {name cell} $cells {
    puts $dump [format "cell %s %s %s %s %d %d %d %d %d %.1f" [dict get $cell domain] $name [dict get $cell master] \
        [dict get $cell role] [dict get $cell level] {*}[dict get $cell xy] {*}[dict get $cell driver_xy] [dict get $cell arrival]]
}
dict for {name record} $nets {
    set class [expr {[llength [dict get $record sinks]] ? "leaf" : "trunk"}]
    puts $dump [format "net %s %s %s %d %d %d %d %d %d %d %d %.1f" [dict get $record domain] $name $class [dict get $record level] \
        {*}[dict get $record xy] [llength [dict get $record sinks]] {*}[dict get $record box] [dict get $record farthest]]
}
dict for {name sink} $sinks {
    lassign $sink domain net kind x y
    puts $dump [format "sink %s %s %s %s %d %d %.1f" $domain $name $net $kind $x $y [dict get $sink_arrivals $name]]
}
close $dump
puts "clock-tree-levels: [dict size $cells] tree cells, [dict size $sinks] sinks, [llength $leaf_names] leaf nets in $database"
