# LIBRARIES AT BOTH CORNERS
# The SRAMs have a single view, so it serves both corners.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
# The clock tree stage also loads TT, where the clock slew limit applies.
if {[info exists ::typical_corner]} {
    define_corners slow fast typical
} else {
    define_corners slow fast
}
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
}
if {[info exists ::typical_corner]} {
    foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner typical $lib
    }
}
