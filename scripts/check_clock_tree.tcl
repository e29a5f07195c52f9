# Usage: openroad -exit -no_init scripts/check_clock_tree.tcl (FTNR_DB and
# FTNR_SPEF name the routed database and its parasitics, FTNR_REPORT the
# report to write; the FTNR_*_LIMIT variables hold the limits in ps; run
# from the project root)
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set database [setting FTNR_DB build/flow/results/7_eco.odb]
set spef [setting FTNR_SPEF [file rootname $database].spef]
set report_file [setting FTNR_REPORT build/checks/clock_tree.txt]

proc fail {message} {
    puts "check-clock-tree: FAIL, $message"
    exit 1
}

# The limits come from the make file, so a run without them stops.
set limits [dict create]
foreach {key name} {register_skew FTNR_CLOCK_SKEW_LIMIT fabric_skew FTNR_FABRIC_SKEW_LIMIT
                    sram_offset FTNR_SRAM_OFFSET_LIMIT unannotated FTNR_UNANNOTATED_LIMIT
                    insertion FTNR_INSERTION_LIMIT net_slew FTNR_NET_SLEW_LIMIT} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} { fail "no limit $name" }
    dict set limits $key $::env($name)
}
set domains {clk hclk}
set corners {slow SS fast FF}

# An empty FTNR_SPEF judges a database before routing on the placement
# estimate, with clock wires priced on M3 as in the tree stage.
set estimate [expr {$spef eq ""}]
foreach file [expr {$estimate ? [list $database] : [list $database $spef]}] {
    if {![file readable $file]} { fail "$file is missing" }
}

# LIBRARIES AT BOTH CORNERS
# The flow's corner loader, in the platform's environment
set ::typical_corner 1
if {[catch {source $::env(FTNR_ROOT)/flow/load_corners.tcl} message]} { fail "Liberty: $message" }

# DESIGN, PARASITICS AND CONSTRAINTS
if {[catch {read_db $database} message]} { fail "$database: $message" }
if {$estimate} {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M3
    estimate_parasitics -placement
} elseif {[catch {
    foreach corner [concat [dict keys $corners] typical] {
        read_spef -corner $corner $spef
    }
} message]} { fail "$spef: $message" }
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FTNR_ROOT)/constraints/ftnr_func.sdc} message]} { fail "constraints: $message" }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} { fail "the time unit is not 1 ps" }

# CELL ROLES
# Buffers and inverters are known from their Liberty function, clock gates
# by the library's ICG name. A buffer or inverter whose output drives
# nothing is a dummy load that the tree builder added for balance.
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
        } elseif {[$cell is_buffer]} {
            set roles($name) buffer
        } elseif {[$cell is_inverter]} {
            set roles($name) inverter
        } else {
            set roles($name) other
        }
    }
    return $roles($name)
}

proc driven_loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

# REGISTER CLOCK PINS
# The timer's own list of register clock pins, the SRAM clk pins among them.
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

# TREE TRACE
# Walks each clock from its port through buffers, inverters and gates. Every
# sink records its domain, the nearest gate above it and its depth in cells.
set sinks [dict create]
set drivers [dict create]
set driver_nets {}
set other_loads {}
proc trace_tree {net domain gate depth} {
    global sinks drivers driver_nets other_loads register_pins tree gate_domain
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set role [cell_role [$inst getMaster]]
        if {[dict exists $register_pins $name]} {
            if {[dict exists $sinks $name]} { fail "$name is reached by two clock nets" }
            set kind [expr {$role eq "sram" ? "sram" : "register"}]
            dict set sinks $name [list $domain $kind $gate $depth]
            continue
        }
        switch $role {
            buffer - inverter - gate {
                set output ""
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} { set output $pin }
                }
                if {$output eq "" || [driven_loads $output] == 0} {
                    dict incr tree($domain) dummy
                    continue
                }
                dict incr tree($domain) $role
                dict set drivers "[$inst getName]/[[$output getMTerm] getName]" $domain
                lappend driver_nets [$output getNet]
                set below $gate
                if {$role eq "gate"} {
                    set below [$inst getName]
                    set gate_domain($below) [list $domain [[$inst getMaster] getName] $name]
                }
                trace_tree [$output getNet] $domain $below [expr {$depth + 1}]
            }
            default {
                lappend other_loads "$name ([[$inst getMaster] getName])"
            }
        }
    }
}
foreach domain $domains {
    set port [$block findBTerm $domain]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no clock port $domain" }
    array set tree [list $domain [dict create buffer 0 inverter 0 gate 0 dummy 0]]
    trace_tree [$port getNet] $domain "" 0
}
if {[llength $other_loads]} {
    fail "clock nets reach [llength $other_loads] pins that are no register, buffer or gate: [lrange $other_loads 0 4]"
}
set outside {}
foreach name [dict keys $register_pins] {
    if {![dict exists $sinks $name]} { lappend outside $name }
}
if {[llength $outside]} {
    fail "[llength $outside] register clock pins are outside both trees: [lrange $outside 0 4]"
}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
set clocked 0
foreach info [dict values $sinks] {
    if {[lrange $info 0 1] eq "clk sram"} { incr clocked }
}
if {$macros == 0 || $clocked != $macros} { fail "clk reaches $clocked of the $macros SRAM clock pins" }

# PARASITICS OF THE TREE
# Every net that a tree cell drives must carry extracted parasitics, so that
# a SPEF of another layout can't pass.
set listing [file rootname $report_file].unannotated
tee -quiet -file $listing {report_parasitic_annotation -report_unannotated}
set text [expr {$estimate ? "Found 0 unannotated drivers" : [exec cat $listing]}]
if {![regexp {^Found \d+ unannotated drivers} $text]} { fail "parasitic annotation report not understood, see $listing" }
set tree_drivers [dict create]
foreach name [concat $domains [dict keys $drivers]] {
    dict set tree_drivers [string map {\\ ""} $name] 1
}
set unannotated {}
foreach line [lrange [split $text "\n"] 1 end] {
    set driver [string map {\\ ""} [string trim $line]]
    if {[dict exists $tree_drivers $driver]} { lappend unannotated $driver }
}

# ARRIVALS
# The rise at a pin from the rising clock edge, early and late, at each
# corner, from the timer's path tags (index, corner, transition and side,
# clock, clock edge). The arrivals exist only after a timing update.
proc rise_arrivals {name pin domain} {
    global corners
    set found [dict create]
    set edge [[sta::find_clock $domain] time rise]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^\d+ (\S+) ([\^v])(min|max) (\S+) ([\^v]) \(clock (prop|ideal)\)} $tag -> corner rise tag_side clock clock_edge mode]} {
                $paths finish
                fail "path tag at $name not understood: $tag"
            }
            if {$clock ne $domain || $clock_edge ne "^"} continue
            if {$mode ne "prop"} { fail "$domain is not propagated at $name" }
            dict set found $corner $side [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
        }
        $paths finish
    }
    foreach corner [dict keys $corners] {
        foreach side {min max} {
            if {![dict exists $found $corner $side]} {
                fail "no $side arrival of a rising $domain edge at $name at the $corner corner"
            }
        }
    }
    return $found
}
sta::worst_slack_cmd max
set arrivals [dict create]
dict for {name info} $sinks {
    dict set arrivals $name [rise_arrivals $name [dict get $register_pins $name] [lindex $info 0]]
}

# The clock pins of the gates are no sinks, but they are where the enable
# paths are checked, so their arrivals are shown beside the sinks.
foreach gate [array names gate_domain] {
    lassign $gate_domain($gate) domain master name
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { fail "no timing pin $name" }
    dict set arrivals $name [rise_arrivals $name $pin $domain]
    lappend group($domain,gate) $name
    lappend depths($domain,gate) 0
}

# FIGURES
proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $mean $high [expr {$high - $low}]]
}
dict for {name info} $sinks {
    lassign $info domain kind gate depth
    lappend group($domain,$kind) $name
    lappend gate_sinks($domain,$gate) $name
    lappend depths($domain,$kind) $depth
}
set out [open $report_file w]
proc show {line} {
    global out
    puts $line
    puts $out $line
}
show "clock tree of $database with $spef"
show "spare flops left out, their clock tied low: $spare_flops"
show ""
show "INSERTION DELAY AND SKEW (ps, rise at the pin from the rising clock edge; gates are the gate clock pins, no sinks)"
show [format "%-5s %-6s %-9s %5s %6s | %8s %8s %8s %7s | %8s %8s %8s %7s" \
    clock corner pins count levels "late min" mean max skew "early min" mean max skew]
array set figure {}
foreach domain $domains {
    foreach kind {register sram gate} {
        if {![info exists group($domain,$kind)]} {
            if {$kind eq "register"} { fail "$domain has no register sinks" }
            continue
        }
        set levels "[tcl::mathfunc::min {*}$depths($domain,$kind)]-[tcl::mathfunc::max {*}$depths($domain,$kind)]"
        if {$kind eq "gate"} { set levels "" }
        dict for {corner tag} $corners {
            set row {}
            foreach side {max min} {
                set values [lmap name $group($domain,$kind) { dict get $arrivals $name $corner $side }]
                set figure($domain,$kind,$corner,$side) [spread $values]
                lappend row {*}$figure($domain,$kind,$corner,$side)
            }
            show [format "%-5s %-6s %-9s %5d %6s | %8.1f %8.1f %8.1f %7.1f | %8.1f %8.1f %8.1f %7.1f" \
                $domain $tag ${kind}s [llength $group($domain,$kind)] $levels {*}$row]
        }
    }
}

show ""
show "TREE CELLS (dummy loads are tree builder balance cells with no output net)"
show [format "%-5s %8s %10s %6s %12s %7s" clock buffers inverters gates "dummy loads" sinks]
foreach domain $domains {
    set sink_count [expr {[llength $group($domain,register)] + ([info exists group($domain,sram)] ? [llength $group($domain,sram)] : 0)}]
    show [format "%-5s %8d %10d %6d %12d %7d" $domain [dict get $tree($domain) buffer] \
        [dict get $tree($domain) inverter] [dict get $tree($domain) gate] [dict get $tree($domain) dummy] $sink_count]
}

show ""
show "SINKS BEHIND EACH CLOCK GATE (late arrival at the gate clock pin and its sinks, ps; none is the ungated tree)"
show [format "%-5s %-48s %-18s %5s %5s | %7s %8s %8s | %7s %8s %8s" clock gate master regs srams "SS gate" "sinks min" max "FF gate" "sinks min" max]
foreach domain $domains {
    set gates [lsort [lmap key [array names gate_sinks $domain,*] { lindex [split $key ,] 1 }]]
    foreach gate $gates {
        set names $gate_sinks($domain,$gate)
        set srams 0
        foreach name $names {
            if {[lindex [dict get $sinks $name] 1] eq "sram"} { incr srams }
        }
        set row {}
        foreach corner [dict keys $corners] {
            set values [lmap name $names { dict get $arrivals $name $corner max }]
            set own [expr {$gate eq "" ? "" : [format %.1f [dict get $arrivals [lindex $gate_domain($gate) 2] $corner max]]}]
            lappend row $own [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
        }
        set master [expr {$gate eq "" ? "" : [lindex $gate_domain($gate) 1]}]
        show [format "%-5s %-48s %-18s %5d %5d | %7s %8.1f %8.1f | %7s %8.1f %8.1f" $domain \
            [expr {$gate eq "" ? "none" : [string map {\\ ""} $gate]}] $master [expr {[llength $names] - $srams}] $srams {*}$row]
    }
    foreach gate [array names gate_domain] {
        if {[lindex $gate_domain($gate) 0] eq $domain && ![info exists gate_sinks($domain,$gate)]} {
            show [format "%-5s %-48s %-18s %5d %5d" $domain $gate [lindex $gate_domain($gate) 1] 0 0]
        }
    }
}

# LIMITS
# Skews are the spread of the late arrivals at one corner, and the SRAM
# offset is the largest distance of an SRAM clock pin from the register
# mean. Every limit holds at both corners.
show ""
show "LIMITS"
set failures {}
proc judge {label value limit} {
    global failures
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    show [format "%-44s %8.1f ps  limit %6.1f ps  %s" $label $value $limit $verdict]
    if {$verdict ne "pass"} { lappend failures [format "%s %.1f ps over %.1f ps" $label $value $limit] }
}
dict for {corner tag} $corners {
    judge "clk register skew at $tag" [lindex $figure(clk,register,$corner,max) 3] [dict get $limits register_skew]
    judge "hclk register skew at $tag" [lindex $figure(hclk,register,$corner,max) 3] [dict get $limits fabric_skew]
    set mean [lindex $figure(clk,register,$corner,max) 1]
    set offset [expr {max(abs([lindex $figure(clk,sram,$corner,max) 0] - $mean), abs([lindex $figure(clk,sram,$corner,max) 2] - $mean))}]
    judge "clk SRAM pins from the register mean at $tag" $offset [dict get $limits sram_offset]
}
judge "clk register insertion at SS" [lindex $figure(clk,register,slow,max) 2] [dict get $limits insertion]

# CLOCK NET SLEW
# The slowest transition at any input pin of every net that a tree cell or
# a clock port drives, at TT where the limit applies, with SS beside it.
proc pin_slew {pin scene} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3])}]
        }
    }
    return $worst
}
set tree_nets $driver_nets
foreach domain $domains {
    lappend tree_nets [[$block findBTerm $domain] getNet]
}
set slowest_net ""
set slowest_tt 0.0
set slowest_ss 0.0
set trunk_nets 0
set trunk_rules 0
foreach net $tree_nets {
    set net_tt 0.0
    set net_ss 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set net_tt [expr {max($net_tt, [pin_slew $pin typical])}]
        set net_ss [expr {max($net_ss, [pin_slew $pin slow])}]
    }
    if {$net_tt > $slowest_tt} {
        set slowest_tt $net_tt
        set slowest_ss $net_ss
        set slowest_net [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^clkbuf_(root|feed|branch|slice|column)} [[$driver getInst] getName]]} {
        incr trunk_nets
        if {[$net getNonDefaultRule] ne "NULL"} { incr trunk_rules }
    }
}
show [format "slowest clock net at TT: %s, %.1f ps at TT, %.1f ps at SS, of %d tree nets" \
    $slowest_net $slowest_tt $slowest_ss [llength $tree_nets]]
judge "clock net slew at TT" $slowest_tt [dict get $limits net_slew]
show [format "%-44s %8d of %d trunk nets" "clk trunk nets with a non-default rule" $trunk_rules $trunk_nets]
if {$trunk_nets == 0 || $trunk_rules != $trunk_nets} {
    lappend failures "$trunk_rules of $trunk_nets clk trunk nets carry a non-default rule"
}

set count [llength $unannotated]
show [format "%-44s %8d     limit %6d     %s" "tree nets without parasitics" $count [dict get $limits unannotated] \
    [expr {$count <= [dict get $limits unannotated] ? "pass" : "FAIL"}]]
if {$count > [dict get $limits unannotated]} {
    lappend failures "$count tree nets without parasitics ([lrange $unannotated 0 2])"
}
close $out

if {[llength $failures]} {
    fail "[join $failures {; }] in $database"
}
puts "check-clock-tree: pass, [dict size $sinks] sinks in $database"
