source $::env(FTNR_ROOT)/flow/load_corners.tcl
read_db $::env(FTNR_INPUT)
set block [ord::get_db_block]
set reports $::env(FTNR_REPORTS)
set work $::env(FTNR_ECO_WORK)
file mkdir $work

# ROUTED NETLIST AND PLACEMENT
write_verilog $work/routed.v
set micron [$block getDbUnitsPerMicron]
set out [open $work/placement.txt w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $out

# NETS WIRED ABOVE THE ECO'S LAYERS
set ::env(FTNR_ECO_STEP) upper
set ::env(FTNR_UPPER_NETS) $work/upper_nets.txt
set ::env(FTNR_BLOCKED_SPARES) $work/blocked_spares.txt
exec $::env(OPENROAD_EXE) -python -exit -no_init $::env(FTNR_ROOT)/flow/eco_route.py >@ stdout 2>@ stderr
set upper [dict create]
foreach name [split [string trim [exec cat $work/upper_nets.txt]] "\n"] {
    dict set upper $name 1
}

# FUNCTIONAL PATCH
# The patch times its gates with the platform's signal wire RC.
set rc [exec cat $::env(SET_RC_TCL)]
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc -> wire_r wire_c]} {
    error "no signal wire RC in $::env(SET_RC_TCL)"
}
set patch_command [list python3 $::env(FTNR_ROOT)/flow/eco_patch.py \
    --frozen-synth $::env(FTNR_FROZEN_SYNTH) --changed-synth $::env(FTNR_CHANGED_SYNTH) \
    --routed $work/routed.v --placement $work/placement.txt \
    --liberty {*}$::env(WC_NLDM_LIB_FILES) --spare-liberty {*}$::env(WC_NLDM_LIB_FILES) \
    --spare-mix $::env(FTNR_ROOT)/flow/spare_mix.txt --wire-r $wire_r --wire-c $wire_c \
    --edits $work/edits.txt --report $reports/8_1_patch.json --work $work \
    --boundary-pins $work/boundary_pins.txt --upper-nets $work/upper_nets.txt --blocked-spares $work/blocked_spares.txt]
exec {*}$patch_command >@ stdout 2>@ stderr

# REQUIRED TIMES AT THE BOUNDARY
# Each adder pin that moves keeps the required time it has in the routed
# database at SS, counted from the clock edge at the cut registers.
set ::clock_tree_built 1
read_sdc $::env(FTNR_SDC)
read_spef -corner slow $::env(FTNR_INPUT_SPEF)
proc sta_pin {instance pin} {
    return [get_pins [string map {[ \\[ ] \\]} $instance]/$pin]
}
set launch 0.0
set pins {}
foreach line [split [string trim [exec cat $work/boundary_pins.txt]] "\n"] {
    if {[lindex $line 0] eq "register"} {
        set launch [expr {max($launch, [get_property [sta_pin [lindex $line 1] CLK] arrival_max_rise])}]
    } else {
        lappend pins [lrange $line 1 2]
    }
}
set out [open $work/required.txt w]
foreach entry $pins {
    lassign $entry instance pin
    set sta_pin [sta_pin $instance $pin]
    set arrival [expr {max([get_property $sta_pin arrival_max_rise], [get_property $sta_pin arrival_max_fall])}]
    puts $out [format "%s %s %.1f" $instance $pin [expr {$arrival + [get_property $sta_pin slack_max] - $launch}]]
}
close $out
exec {*}$patch_command --required $work/required.txt >@ stdout 2>@ stderr

# PLACEMENT OF THE PATCH
# Each variant of the patch is applied in a session of its own and timed
# with placement parasitics, and the one with the best worst slack through
# the patch is kept.
# The variants are timed four at a time, one thread each.
set variants [lsort -dictionary [glob $work/edits.txt.*]]
set variants [lsearch -all -inline -regexp $variants {\.[0-9]+$}]
# Each variant's nets are also held to the slew limit by the drive check.
set drive_command [list python3 $::env(FTNR_ROOT)/flow/check_patch_drive.py --routed $work/routed.v \
    --placement $work/placement.txt --liberty {*}$::env(WC_NLDM_LIB_FILES) --wire-r $wire_r --wire-c $wire_c]
set jobs {}
foreach edits_file $variants {
    set drive "[join $drive_command] --edits $edits_file --report $edits_file.drive > $edits_file.drive.log 2>&1; echo \$? > $edits_file.drive_status"
    lappend jobs "FTNR_EDITS=$edits_file FTNR_TRY_RESULT=$edits_file.slack $::env(OPENROAD_EXE) -exit -no_init -threads 1 $::env(FTNR_ROOT)/flow/eco_try.tcl > $edits_file.log 2>&1; $drive"
}
set script [open $work/try_variants.sh w]
puts $script [join $jobs "\n"]
close $script
exec sh -c "tr '\\n' '\\0' < $work/try_variants.sh | xargs -0 -P 4 -I {} sh -c {}" >@ stdout 2>@ stderr
# The best slack among the variants that pass the drive check is kept, and
# the stage stops when none passes.
set best ""
set out [open $reports/8_1_patch_variants.txt w]
foreach edits_file $variants {
    if {![file exists $edits_file.slack]} {
        error "placement variant [file extension $edits_file] was not timed, see $edits_file.log"
    }
    if {![file exists $edits_file.drive_status]} {
        error "placement variant [file extension $edits_file] was not checked for drive, see $edits_file.drive.log"
    }
    set slack [string trim [exec cat $edits_file.slack]]
    set drive [string trim [exec cat $edits_file.drive_status]]
    if {$drive ni {0 1}} {
        error "drive check of placement variant [file extension $edits_file] failed to run, see $edits_file.drive.log"
    }
    set verdict [expr {$drive == 0 ? "drive ok" : "drive over"}]
    puts "patch variant [file extension $edits_file]: worst slack through the patch $slack ps, $verdict"
    puts $out "[file extension $edits_file] $slack $verdict"
    if {$drive == 0 && ($best eq "" || $slack > $best_slack)} {
        set best $edits_file
        set best_slack $slack
    }
}
if {$best eq ""} {
    close $out
    error "every placement variant has a patch net over the slew limit, see $work/edits.txt.*.drive"
}
puts "patch variant [file extension $best] kept"
puts $out "kept [file extension $best]"
close $out
file copy -force $best.drive $reports/8_1_patch_drive.txt

# FUNCTION OF THE KEPT PATCH
# The changed registers' next states in the patched netlist must equal the
# changed design's before anything is routed.
exec python3 $::env(FTNR_ROOT)/flow/check_patch_function.py --routed $work/routed.v \
    --changed-synth $::env(FTNR_CHANGED_SYNTH) --edits $best --changes $work/changes.json \
    --liberty {*}$::env(WC_NLDM_LIB_FILES) > $reports/8_1_patch_function.txt 2>@ stderr
puts [exec cat $reports/8_1_patch_function.txt]
set edits_file $best
source $::env(FTNR_ROOT)/flow/eco_apply.tcl

# NETS TO ROUTE
# A net left without pins is removed. Every other touched net loses its
# wire and is routed again. Tie nets of spare groups stay dont_touch.
set routed {}
set removed 0
dict for {name -} $touched {
    set net [find_net $name]
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
        error "the patch touches the clock or supply net $name"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed
        continue
    }
    if {[regexp {^spare_\d+_\d+_low$} $name]} {
        $net setDoNotTouch 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend routed [$net getName]
}

# Swept gates are kept as spares, with their inputs on tie nets.
foreach name $dead {
    [find_inst $name] setDoNotTouch 1
}

set out [open $::env(FTNR_ECO_NETS) w]
puts $out [join [lsort $routed] "\n"]
close $out

# A touched net is routed again on the ECO's layers alone, so its wiring
# above them is lost.
set lost {}
foreach name $routed {
    if {[dict exists $upper [string map {\\ {}} $name]]} {
        lappend lost $name
    }
}
set out [open $reports/8_1_patch_upper_nets.txt w]
puts $out [join [lsort $lost] "\n"]
close $out
puts "patch: [llength $lost] routed nets had wiring above $::env(FTNR_ECO_KEEP_LAYER): [lsort $lost]"
set out [open $reports/8_1_patch_spares_used.txt w]
foreach name [lsort $used] {
    set inst [find_inst $name]
    set box [$inst getBBox]
    puts $out [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}
close $out
set out [open $reports/8_1_patch_dead_gates.txt w]
foreach name [lsort $dead] {
    puts $out "$name [[[find_inst $name] getMaster] getName]"
}
close $out
puts "patch: spares used [llength $used], gates swept [llength $dead], nets to route [llength $routed], nets removed $removed"
write_db $::env(FTNR_OUTPUT)
