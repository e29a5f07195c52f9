source $::env(FTNR_ROOT)/flow/load.tcl
read_db $::env(FTNR_INPUT)
set block [ord::get_db_block]
set reports $::env(FTNR_REPORTS)
set bit $::env(FTNR_REVISION_BIT)

# REVISION PAIR
# The bit's net leaves the cell that drives it for the open cell beside it.
# Nothing else changes: no cell is added, moved or resized.
set cells {}
foreach inst [$block getInsts] {
    if {[regexp {u_revision.*g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> index] && $index == $bit} {
        lappend cells $inst
    }
}
if {[llength $cells] != 2} { error "revision flip: [llength $cells] cells found for bit $bit" }
set driving ""
set open ""
foreach inst $cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[$iterm getNet] ne "NULL"} {
            set driving $iterm
        } else {
            set open $iterm
        }
    }
}
if {$driving eq "" || $open eq ""} { error "revision flip: bit $bit has no driving and open cell" }
set net [$driving getNet]
puts "revision flip: bit $bit net [$net getName] from [[$driving getInst] getName] to [[$open getInst] getName]"
foreach inst $cells {
    $inst setDoNotTouch 0
}
$net setDoNotTouch 0
$driving disconnect
$open connect $net

# ROUTE OF THE ONE NET
source $::env(FASTROUTE_TCL)
global_route -start_incremental
odb::dbWire_destroy [$net getWire]
global_route -end_incremental
detailed_route -output_drc $reports/9_revision_flip_drc.rpt -verbose 1
foreach inst $cells {
    $inst setDoNotTouch 1
}
set markers 0
set drc [open $reports/9_revision_flip_drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $drc
puts "revision flip: router violations $markers"

# DATABASE AND LAYOUT
write_db $::env(FTNR_OUTPUT)
write_def $::env(FTNR_DEF)
