# SIGN-OFF ANALYSIS
# Propagated clocks, on-chip variation, recovery, removal and clock gating
# checks, and the parasitics read again once the constraints are in, since
# a load set after the first read is not seen otherwise.
proc sign_off_analysis {parasitics} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_spef $parasitics
}

# PORT SLACKS
# The worst setup and hold slack of every path from an input or to an
# output, in ps, with the other end of that path.
proc write_port_slacks {file} {
    set out [open $file w]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach pin [$clock sources] {
            lappend clock_ports [get_full_name $pin]
        }
    }
    set named {}
    foreach object [get_ports *] {
        lappend named [list [get_name $object] $object]
    }
    foreach entry [lsort -index 0 $named] {
        lassign $entry port object
        set direction [get_property $object direction]
        if {$direction ni {input output} || $port in $clock_ports} continue
        foreach side {max min} {
            set worst {}
            set option [expr {$direction eq "input" ? "-from" : "-to"}]
            foreach path_end [find_timing_paths $option $object -path_delay $side -group_path_count 100000 \
                                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set slack [sta::time_sta_ui [$path_end slack]]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set other [expr {$direction eq "input" ? [get_full_name [$path_end pin]] \
                                         : [get_full_name [get_property $path_end startpoint]]}]
                    set worst [list $slack $other]
                }
            }
            if {$worst eq ""} {
                puts $out "$port $side untimed -"
            } else {
                puts $out [format "%s %s %.4f %s" $port $side {*}$worst]
            }
        }
    }
    close $out
}
