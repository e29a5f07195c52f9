# REVISION CELLS
# Each REVISION bit has a tie-high and a tie-low cell, and only one of them
# drives the bit's net. The other goes beside it, so that a metal-only
# release flips the bit by moving the net's pin to the neighbour.
set block [ord::get_db_block]
set pairs [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {u_revision.*g_bit\\?\[(\d+)\\?\]} $name -> bit]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^TIE(HI|LO)x1_ASAP7_75t_R$} $master]} {
        error "revision cells: $name is a $master"
    }
    dict lappend pairs $bit $inst
}
if {[dict size $pairs] != 32} { error "revision cells: [dict size $pairs] bits found, 32 expected" }
dict for {bit insts} $pairs {
    if {[llength $insts] != 2} { error "revision cells: bit $bit has [llength $insts] cells" }
    set used {}
    set free {}
    foreach inst $insts {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}] }
        }
        if {$loads > 0} { lappend used $inst } else { lappend free $inst }
    }
    if {[llength $used] != 1} { error "revision cells: bit $bit has [llength $used] driving cells" }
    lassign [[lindex $used 0] getLocation] x y
    [lindex $free 0] setLocation [expr {$x + [[[lindex $used 0] getMaster] getWidth]}] $y
}
puts "revision cells: [dict size $pairs] pairs placed side by side"
