# NAMES AS THE PATCH WRITES THEM
# The database escapes brackets in names, and the netlist the patch reads
# does not.
set insts [dict create]
foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
}

proc find_inst {name} {
    global insts
    if {![dict exists $insts $name]} {
        error "the patch names a cell that is not in the database: $name"
    }
    return [dict get $insts $name]
}

proc find_net {name} {
    global nets
    if {![dict exists $nets $name]} {
        error "the patch names a net that is not in the database: $name"
    }
    return [dict get $nets $name]
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "the patch names a pin that $inst_name has not: $pin"
    }
    return $iterm
}

# EDITS
# Every net that gains or loses a pin is listed, and none may be a clock.
set touched [dict create]
set used {}
set dead {}
set edits [open $edits_file]
foreach line [split [read $edits] "\n"] {
    set fields [split [string trim $line]]
    if {![llength $line]} continue
    switch -- [lindex $fields 0] {
        create_net {
            set name [lindex $fields 1]
            if {[dict exists $nets $name]} {
                error "the patch creates a net that exists: $name"
            }
            dict set nets $name [odb::dbNet_create $block $name]
            dict set touched $name 1
        }
        use_spare {
            set inst [find_inst [lindex $fields 1]]
            $inst setDoNotTouch 0
            lappend used [lindex $fields 1]
        }
        dead_gate {
            lappend dead [lindex $fields 1]
        }
        connect {
            lassign $fields - inst_name pin net_name
            set iterm [find_iterm $inst_name $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [string map {\\ {}} [$old getName]] 1
                $old setDoNotTouch 0
                $iterm disconnect
            }
            set net [find_net $net_name]
            $net setDoNotTouch 0
            $iterm connect $net
            dict set touched $net_name 1
        }
        disconnect {
            lassign $fields - inst_name pin
            set iterm [find_iterm $inst_name $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [string map {\\ {}} [$old getName]] 1
                $old setDoNotTouch 0
                $iterm disconnect
            }
        }
        default {
            error "unknown patch edit: $line"
        }
    }
}
close $edits
