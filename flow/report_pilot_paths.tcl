source $::env(FTNR_ROOT)/flow/load_corners.tcl
read_db $::env(FTNR_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FTNR_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FTNR_SPEF)
}
set reports $::env(FTNR_REPORTS)
set label $::env(FTNR_LABEL)

# PILOT STAGES
# E0 ends at the s1_pilot flops, E+1 runs from them to s2_desired.
set pilot [get_cells {u_prefilter/s1_pilot*}]
set desired [get_cells {u_prefilter/s2_desired*}]
if {[llength $pilot] != 5 || [llength $desired] == 0} {
    error "expected five s1_pilot flops and the s2_desired flops, found [llength $pilot] and [llength $desired]"
}
set pilot_d [get_pins -of_objects $pilot -filter "name == D"]
set out [open $reports/pilot_paths_$label.txt w]
puts $out [format "%-6s %-6s %-5s %10s %s" stage check corner slack_ps endpoint]
foreach {check corner} {max slow min fast} {
    foreach stage {E0 E+1} {
        if {$stage eq "E0"} {
            set paths [find_timing_paths -to $pilot_d -path_delay $check -corner $corner -group_path_count 5 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -from $pilot -to $desired -path_delay $check -corner $corner -group_path_count 9 -endpoint_path_count 1]
        }
        if {[llength $paths] == 0} {
            error "no $stage path at $corner"
        }
        foreach path $paths {
            puts $out [format "%-6s %-6s %-5s %10.1f %s" $stage [expr {$check eq "max" ? "setup" : "hold"}] $corner \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
        report_checks -through [expr {$stage eq "E0" ? $pilot_d : [get_pins -of_objects $pilot -filter "direction == output"]}] \
            -path_delay $check -corner $corner -fields {fanout cap slew} -format full_clock_expanded \
            > $reports/pilot_path_${label}_${stage}_${corner}.txt
    }
}
close $out
puts "pilot paths of $label in $reports/pilot_paths_$label.txt"
