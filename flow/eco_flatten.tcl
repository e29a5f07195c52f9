source $::env(FTNR_ROOT)/flow/load.tcl
read_verilog $::env(FTNR_NETLIST)
link_design ftnr
write_verilog $::env(FTNR_FLAT)
