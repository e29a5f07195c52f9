source $::env(FTNR_ROOT)/flow/load.tcl
read_db $::env(FTNR_INPUT)
read_sdc $::env(FTNR_SDC)
source $::env(SET_RC_TCL)

# The platform prices clock wires at 51 ohm/um, and the tree is meant for M5
# at 19, so clock nets are estimated on M5.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -density $::env(FTNR_PLACE_DENSITY) -timing_driven
source $::env(FTNR_ROOT)/flow/revision_cells.tcl
write_db $::env(FTNR_OUTPUT)
