set ::typical_corner 1
source $::env(FTNR_ROOT)/flow/load_corners.tcl
read_db $::env(FTNR_INPUT)
read_sdc $::env(FTNR_SDC)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# The router puts 86% of the leaf nets' wire on M2 and M3 and the trunk
# mostly on M4, so clock wires are priced on M3. Priced on M5, the tree
# stage read the register skew 33 ps lower than extraction did.
set_wire_rc -clock -layer M3
set_dont_use $::env(DONT_USE_CELLS)

# SRAM CLOCK GATES
# Each SRAM is clocked by a gate of its own. The tree builder takes a gate
# with an empty output for a register, and its latency balancing then put
# the SRAMs 550 ps behind the registers, so the SRAM pins stay on their gates
# and are balanced with the registers through them. The gate drives the
# 25 fF clock pin, which took 220 ps from ICGx1 at SS, so it gets a stronger
# cell.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    [$gate getInst] swapMaster [[ord::get_db] findMaster $::env(FTNR_SRAM_GATE)]
}

# REGISTER CLOCK GATES
# The RTL's gates are ICGx1 in RVT. Each drives the subtree of up to 416
# registers, and the slow gate put its branches 20 ps behind the others at
# SS, so every register gate takes a stronger LVT cell.
set gate_master [[ord::get_db] findMaster $::env(FTNR_REGISTER_GATE)]
set register_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
        incr register_gates
    }
}
puts "register clock gates resized: $register_gates"

# CLOCK TREE
# Leaf clusters of at most 20 sinks within 50 um. The far sinks that the
# clustering still leaves on a leaf, and the coarse balance of the gated
# branches, are mended after the tree is built.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -sink_clustering_size $::env(FTNR_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(FTNR_CLUSTER_DIAMETER) \
    -root_buf $::env(FTNR_CLOCK_BUFFER) -buf_list $::env(FTNR_CLOCK_BUFFER)
source $::env(FTNR_ROOT)/flow/clock_balance.tcl
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# The chains are stitched again in this session, and the repair that
# follows runs in a session of its own, since the resizer kept the removed
# scan buffers of the old order.
source $::env(FTNR_ROOT)/flow/scan_reorder.tcl
check_placement -verbose
write_db $::env(FTNR_OUTPUT)

