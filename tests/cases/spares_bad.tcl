# Spare check input with one spare cell spoiled in the way that
# FTNR_SPARE_FAULT names: connected, moved, removed, untied or touchable.
# Run with FTNR_DB set to the database and FTNR_DB_OUT to the copy to write.
read_db $::env(FTNR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(FTNR_SPARE_FAULT)

# The first group by name gives the victim, among spares that no ECO used. Its dont_touch is lifted for
# the edit, since the database refuses to change a dont_touch cell or net.
proc spare {kind} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} continue
        if {[string match spare_*_$kind [$inst getName]]} { lappend names [$inst getName] }
    }
    if {![llength $names]} { error "no spare $kind" }
    return [[ord::get_db_block] findInst [lindex [lsort -dictionary $names] 0]]
}
proc release {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
}

switch $fault {
    connected {
        set victim [spare nand]
        set logic ""
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]] || ![string match INV* [[$inst getMaster] getName]]} continue
            set logic [[$inst findITerm Y] getNet]
            if {$logic ne "NULL"} break
        }
        release $victim
        [$victim findITerm Y] connect $logic
        puts "spare fault: [$victim getName]/Y on net [$logic getName]"
    }
    moved {
        set victim [spare oai22]
        lassign [$victim getLocation] x y
        $victim setPlacementStatus PLACED
        $victim setLocation [expr {$x + $dbu}] $y
        $victim setPlacementStatus FIRM
        puts "spare fault: [$victim getName] moved 1 um east"
    }
    removed {
        set victim [spare ao22]
        set name [$victim getName]
        release $victim
        odb::dbInst_destroy $victim
        puts "spare fault: $name removed"
    }
    untied {
        set victim [spare aoi21]
        release $victim
        [$victim findITerm B] disconnect
        puts "spare fault: [$victim getName]/B on no net"
    }
    touchable {
        set victim [spare oai22]
        $victim setDoNotTouch 0
        puts "spare fault: [$victim getName] without dont_touch"
    }
    default {
        error "unknown spare fault $fault"
    }
}
write_db $::env(FTNR_DB_OUT)
