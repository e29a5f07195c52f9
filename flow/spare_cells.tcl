set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP MIX
set groups 0
set mix {}
set channel [open $::env(FTNR_ROOT)/flow/spare_mix.txt]
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    if {[lindex $line 0] eq "groups"} {
        set groups [lindex $line 1]
        continue
    }
    lassign $line kind master count
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "spares: no master $master"
    }
    lappend mix $kind [[ord::get_db] findMaster $master] $count
}
close $channel
if {$groups < 1 || [lindex $mix 0] ne "tie"} {
    error "spares: the mix needs a group count and the tie cell first"
}

# BINS
# The west end is cut at full strip height, the band above the SRAM row
# from its bottom edge up, both into bins of about 20 um.
set west_edge [$core xMax]
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
}
set band_bottom [expr {$band_bottom + int([[odb::dbDoubleProperty_find $block ftnr_halo_y] getValue] * $dbu)}]
set bins {}
foreach {x0 x1 y0} [list [$core xMin] $west_edge [$core yMin] $west_edge [$core xMax] $band_bottom] {
    set count [expr {max(1, round(($x1 - $x0) / (20.0 * $dbu)))}]
    for {set k 0} {$k < $count} {incr k} {
        lappend bins [list [expr {$x0 + ($x1 - $x0) * $k / $count}] $y0 \
            [expr {$x0 + ($x1 - $x0) * ($k + 1) / $count}] [$core yMax]]
    }
}

# LOGIC AREA PER BIN
# Cells count by the centre of their global placement.
set areas [lrepeat [llength $bins] 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index 0
    foreach bin $bins {
        lassign $bin x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            lset areas $index [expr {[lindex $areas $index] + double([$box getDX]) * [$box getDY]}]
            break
        }
        incr index
    }
}

# GROUPS PER BIN
# Each bin with logic gets its share of the groups rounded down, at least
# one, and the groups left over go to the largest remainders.
set total [tcl::mathop::+ {*}$areas]
set shares {}
set remainders {}
set given 0
for {set index 0} {$index < [llength $bins]} {incr index} {
    set exact [expr {$groups * [lindex $areas $index] / $total}]
    set share [expr {[lindex $areas $index] > 0 ? max(1, int($exact)) : 0}]
    lappend shares $share
    incr given $share
    if {[lindex $areas $index] > 0} { lappend remainders [list [expr {$exact - $share}] $index] }
}
if {$given > $groups} {
    error "spares: $given groups for one in each bin with logic, $groups in the mix"
}
foreach item [lrange [lsort -real -decreasing -index 0 $remainders] 0 [expr {$groups - $given - 1}]] {
    set index [lindex $item 1]
    lset shares $index [expr {[lindex $shares $index] + 1}]
}

# PLACEMENT AND TIES
# Groups are spread along a bin in x and scattered in y by the golden ratio.
# Each group starts as two rows of cells, which detailed placement then
# legalizes.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_gates {}
set spare_nets {}
set placed 0
for {set index 0} {$index < [llength $bins]} {incr index} {
    lassign [lindex $bins $index] x0 y0 x1 y1
    set count [lindex $shares $index]
    for {set group 0} {$group < $count} {incr group} {
        set fraction [expr {fmod(0.5 + 0.618034 * $group, 1.0)}]
        set x [expr {$x0 + int(($x1 - $x0) * ($group + 0.5) / $count) - int(1.5 * $dbu)}]
        set y [expr {$y0 + int(($y1 - $y0 - 2 * $row_height) * $fraction)}]
        set x [expr {max($x0, $x - ($x - [$core xMin]) % $site_width)}]
        set y [expr {$y - ($y - [$core yMin]) % $row_height}]
        set name spare_${index}_$group
        set net [odb::dbNet_create $block ${name}_low]
        lappend spare_nets ${name}_low
        set column $x
        set row $y
        foreach {kind master number} $mix {
            for {set k 1} {$k <= $number} {incr k} {
                set cell ${name}_$kind[expr {$number > 1 ? $k : ""}]
                set inst [odb::dbInst_create $block $master $cell]
                foreach iterm [$inst getITerms] {
                    if {$kind eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                        $iterm connect $net
                    }
                }
                if {$kind ne "flop"} { lappend spare_gates $cell }
                if {$column - $x > 3.0 * $dbu} {
                    set column $x
                    incr row $row_height
                }
                $inst setLocation $column $row
                $inst setPlacementStatus PLACED
                incr column [$master getWidth]
                incr placed
            }
        }
    }
}

# DONT TOUCH
# The supplies are connected first, because global_connect skips a
# dont_touch cell (ODB-0383). The spare flops stay touchable, since the
# tree builder stops on a dont_touch flop (ODB-0370).
global_connect
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $spare_nets]
set report [open $::env(FTNR_REPORTS)/3_place_spare_bins.txt w]
for {set index 0} {$index < [llength $bins]} {incr index} {
    lassign [lindex $bins $index] x0 y0 x1 y1
    puts $report [format "bin %2d  x %6.1f to %6.1f  y from %5.1f  logic %7.1f um2  groups %d" $index \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {[lindex $areas $index] / double($dbu) / $dbu}] [lindex $shares $index]]
}
close $report
puts "spares: $placed cells in $groups groups"
