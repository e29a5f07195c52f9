# LIBRARIES AS SIGN-OFF READS THEM
# Sign-off keeps its own copy of every library that it had to change (the
# clock gates lose their when conditions, which in shift mode move the hclk
# tree by a few ps), under its liberty folder at the library's own path.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    set copy $::env(FTNR_SIGNOFF_LIBERTY)[file rootname $lib]
    if {[file extension $lib] ne ".gz"} {
        set copy $::env(FTNR_SIGNOFF_LIBERTY)$lib
    }
    if {[file exists $copy]} {
        puts "library $lib read from sign-off's copy $copy"
        set lib $copy
    }
    read_liberty $lib
}
