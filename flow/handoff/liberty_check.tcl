set corner $::env(FTNR_CORNER)
set report $::env(FTNR_REPORT)
set tolerance $::env(FTNR_TOLERANCE)
file delete $report

proc fail {message} {
    set out [open $::report a]
    puts $out "handoff-liberty: FAIL $::corner: $message"
    close $out
    puts "handoff-liberty: FAIL $::corner: $message"
    exit 1
}

# FLAT FIGURES
# One dictionary per basis, keyed by port, check and edge.
proc read_figures {file basis} {
    if {![file exists $file]} {
        fail "no flat figures in $file"
    }
    set figures {}
    set input [open $file]
    foreach line [split [string trim [read $input]] "\n"] {
        if {[llength $line] != 8 || [lindex $line 0] ne $basis} {
            fail "unexpected line in $file: $line"
        }
        lassign $line - kind port check edge value clock detail
        dict set figures [list $port $check $edge] [list $kind $value $clock $detail]
    }
    close $input
    if {![dict size $figures]} {
        fail "$file holds no figure"
    }
    return $figures
}
set model_basis [read_figures $::env(FTNR_MODEL_FIGURES) model]
set signoff [read_figures $::env(FTNR_SIGNOFF_FIGURES) signoff]
if {[lsort [dict keys $model_basis]] ne [lsort [dict keys $signoff]]} {
    fail "the model's basis and the sign-off figures cover different arcs"
}

# WRAPPER AROUND THE MODEL
# The block is the only cell of a top whose ports carry its own, so that
# every arc of the Liberty view is timed from a port as the chip would.
read_liberty $::env(FTNR_LIB)
set cells [get_lib_cells -quiet */ftnr]
if {[llength $cells] != 1} {
    fail "$::env(FTNR_LIB) holds [llength $cells] cells named ftnr"
}
set ports {}
set declarations {}
set connections {}
set iterator [[lindex $cells 0] liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
        set indices {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [get_name [$members next]] -> index
            lappend indices $index
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend ports $name
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections ".$name\($name\)"
}
$iterator finish
set wrapper $::env(FTNR_WORK)/ftnr_wrapper_$corner.v
set out [open $wrapper w]
puts $out "module ftnr_wrapper ([join $ports {, }]);"
puts $out [join $declarations "\n"]
puts $out "  ftnr u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ftnr_wrapper

# CLOCKS AND PORT DELAYS
# The clocks are propagated from the block's pins and the port delays are 0,
# so a path end gives the model's own constraint or clock-to-output delay.
# With ideal clocks the min and max clock tree path arcs would be taken off
# every arc, as if the clock were ideal at the block's registers.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_propagated_clock [all_clocks]
dict for {key figure} $model_basis {
    lassign $key port
    lassign $figure kind value clock
    if {$value eq "untimed"} continue
    if {$kind eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# An input's figure is the setup or hold requirement at the port, uncertainty
# at the block's clock pin included, and an output's the arrival with the
# load of the sign-off constraints.
# An input with arcs to both clocks (rst_n reaches the fabric's reset
# synchronizer) is compared on the clock of its flat figure.
proc model_figure {port check edge kind load clock} {
    if {$kind eq "input"} {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set path_ends {}
        foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 10] {
            if {[get_name [$path_end target_clk]] eq $clock} {
                lappend path_ends $path_end
            }
        }
    } else {
        set_load $load [get_ports $port]
        set path_ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $check]
    }
    if {[llength $path_ends] != 1} {
        fail "the model gives [llength $path_ends] $check paths on $clock for $edge at $port"
    }
    set path_end [lindex $path_ends 0]
    if {$kind eq "output"} {
        return [sta::time_sta_ui [$path_end data_arrival_time]]
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$check eq "hold"} {
        return [expr {-$slack}]
    }
    return [expr {[sta::time_sta_ui [[$path_end target_clk] period]] - $slack}]
}

proc model_figures {} {
    set figures {}
    dict for {key figure} $::model_basis {
        lassign $key port check edge
        lassign $figure kind value clock
        lassign [dict get $::signoff $key] - - - load
        if {$value eq "untimed"} continue
        dict set figures $key [model_figure $port $check $edge $kind [expr {$kind eq "output" ? $load : 0.0}] $clock]
    }
    return $figures
}

# MODEL AS DELIVERED
dict for {key figure} $model_basis {
    lassign $key port check edge
    lassign $figure kind value clock
    if {$kind eq "output" && $value ne "untimed"} {
        dict set bare $key [model_figure $port $check $edge $kind 0.0 $clock]
    }
}
set delivered [model_figures]

# MODEL WITH THE CHIP'S DERATES
# The derates that the integration notes give for the block's instances:
# a cell delay derate on the clock-to-output arcs, and a setup and a hold
# uncertainty added at each clock pin of the block.
lassign $::env(FTNR_CHIP_DERATES) late early
set_timing_derate -cell_delay -late $late [get_cells u_block]
set_timing_derate -cell_delay -early $early [get_cells u_block]
foreach {clock setup hold} $::env(FTNR_CHIP_MARGINS) {
    set_clock_uncertainty -setup $setup [get_pins u_block/$clock]
    set_clock_uncertainty -hold $hold [get_pins u_block/$clock]
}
set chip [model_figures]

# COMPARISON
# Optimism is how much better the model makes the chip's check than the
# block's sign-off timing: a smaller setup or hold requirement, a smaller
# late or a larger early clock-to-output delay.
set hold_only $::env(FTNR_HOLD_ONLY)
set out [open $report a]
puts $out "Corner $corner, model [file tail $::env(FTNR_LIB)], in ps. Basis: the model's figure against the flat"
puts $out "timing without derates, driving cells and loads. Sign-off: the flat timing with the sign-off derates,"
puts $out "driving cells and loads, the clock ports without their driving cell. Delivered: the model with the"
puts $out "sign-off loads. Chip: the model with the derates $::env(FTNR_CHIP_DERATES) and the clock pin uncertainties"
puts $out "$::env(FTNR_CHIP_MARGINS). Optimism: the chip figure's against the sign-off figure."
puts $out [format "%-14s %-6s %-5s %-4s | %8s %8s %6s | %5s %9s %8s %8s %8s" port kind check edge \
    model flat diff load delivered chip sign-off optimism]
set worst_basis 0.0
set worst_optimism -1e9
set misses {}
set unchecked {}
dict for {key figure} $model_basis {
    lassign $key port check edge
    lassign $figure kind flat
    lassign [dict get $signoff $key] - flat_signoff - signoff_load
    if {$flat eq "untimed" || $flat_signoff eq "untimed"} {
        if {$flat ne $flat_signoff || $port ni $hold_only || $check ni {setup max}} {
            fail "$port $check $edge is untimed in the flat timing ($flat, $flat_signoff)"
        }
        lappend unchecked "$port $check $edge"
        continue
    }
    set at_delivered [dict get $delivered $key]
    set at_model [expr {$kind eq "output" ? [dict get $bare $key] : $at_delivered}]
    set at_chip [dict get $chip $key]
    set difference [expr {$at_model - $flat}]
    set optimism [expr {$kind eq "output" && $check eq "min" ? $at_chip - $flat_signoff : $flat_signoff - $at_chip}]
    puts $out [format "%-14s %-6s %-5s %-4s | %8.2f %8.2f %6.2f | %5s %9.2f %8.2f %8.2f %8.2f" \
        $port $kind $check $edge $at_model $flat $difference \
        [expr {$kind eq "output" ? [format %.1f $signoff_load] : "-"}] \
        $at_delivered $at_chip $flat_signoff $optimism]
    set worst_optimism [expr {max($worst_optimism, $optimism)}]
    if {$optimism > $tolerance} {
        lappend misses "$port $check $edge optimistic by [format %.2f $optimism] ps"
    }
    # The model has one clock-to-output arc, the late one, so its early
    # output is not held to the flat one on the model's basis.
    if {$kind eq "output" && $check eq "min"} continue
    set worst_basis [expr {max($worst_basis, abs($difference))}]
    if {abs($difference) > $tolerance} {
        lappend misses "$port $check $edge [format %.2f $difference] ps off the flat timing on the model's basis"
    }
}
if {[llength $unchecked]} {
    puts $out "Not timed in this mode: [join $unchecked {, }]"
}
close $out

if {[llength $misses]} {
    fail "[llength $misses] arcs beyond $tolerance ps: [join $misses {, }]"
}
set out [open $report a]
puts $out [format "handoff-liberty: %s pass, %d arcs, worst optimism with the chip derates %.2f ps, worst difference on the model's basis %.2f ps\n" \
    $corner [dict size $chip] $worst_optimism $worst_basis]
close $out
puts "handoff-liberty: $corner pass"
