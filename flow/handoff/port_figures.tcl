# PORT FIGURES
# An input gets the constraint that write_timing_model computes for it: the
# worst over its endpoints of the data delay from the port, less the capture
# clock latency, plus the check. An output gets its arrival after the clock
# edge at the clock port. Every figure is in ps, for a rising and a falling
# port, and a line reads: basis, input or output, port, check, edge, value,
# clock, endpoint or load in fF. A check that has no path in this mode gets
# the value "untimed".
proc input_figures {port} {
    set figures {}
    foreach {check side} {setup max hold min} {
        foreach edge {rise fall} {
            set worst {}
            foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                                  -group_path_count 10000 -endpoint_path_count 1] {
                set path [$path_end path]
                set from_port [sta::time_sta_ui [[$path start_path] arrival]]
                set delay [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $from_port}]
                set latency [sta::time_sta_ui [$path_end target_clk_delay]]
                set margin [sta::time_sta_ui [$path_end margin]]
                set value [expr {$side eq "max" ? $delay - $latency + $margin : $latency - $delay + $margin}]
                if {$worst eq "" || $value > [lindex $worst 0]} {
                    set worst [list $value [get_name [$path_end target_clk]] [get_full_name [$path_end pin]]]
                }
            }
            if {$worst eq ""} {
                set worst {untimed - -}
            }
            dict set figures $check $edge $worst
        }
    }
    return $figures
}

proc output_figures {port} {
    set figures {}
    foreach {check side} {max max min min} {
        foreach edge {rise fall} {
            set worst {}
            foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side \
                                  -group_path_count 10000 -endpoint_path_count 10000] {
                set value [sta::time_sta_ui [$path_end data_arrival_time]]
                set clock [get_full_name [lindex [[$path_end path] pins] end]]
                if {$worst eq "" || ($side eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
                    set worst [list $value $clock]
                }
            }
            if {$worst eq ""} {
                set worst {untimed -}
            }
            dict set figures $check $edge $worst
        }
    }
    return $figures
}

proc figure {value} {
    if {$value eq "untimed"} {
        return $value
    }
    return [format %.2f $value]
}

proc write_figures {file basis} {
    set out [open $file a]
    foreach port $::env(FTNR_CHECK_INPUTS) {
        dict for {check edges} [input_figures $port] {
            dict for {edge worst} $edges {
                lassign $worst value clock endpoint
                puts $out [format "%s input %s %s %s %s %s %s" $basis $port $check $edge [figure $value] $clock $endpoint]
            }
        }
    }
    foreach port $::env(FTNR_CHECK_OUTPUTS) {
        set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
        dict for {check edges} [output_figures $port] {
            dict for {edge worst} $edges {
                lassign $worst value clock
                puts $out [format "%s output %s %s %s %s %s %.2f" $basis $port $check $edge [figure $value] $clock $load]
            }
        }
    }
    close $out
}
