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

# CLOCK GATES AT THEIR SINKS
source $::env(FTNR_ROOT)/flow/clock_gates.tcl

# CLK TRUNK
# Built by script as an H-tree along the strip, with every gate and every
# leaf buffer of the ungated registers at the same depth.
source $::env(FTNR_ROOT)/flow/clock_trunk.tcl

# HCLK TREE
# The fabric clock's gates drive their registers directly, so the tree
# builder makes the tree below a root buffer under the hclk pin. Without it
# the port drove the tree builder's root over 60 ps of slew at TT.
set hclk_net [[$block findBTerm hclk] getNet]
set hclk_box [[$block findBTerm hclk] getBBox]
set hclk_root [clock_buffer $::env(FTNR_HCLK_BUFFER) clkbuf_hclk_root \
    [expr {([$hclk_box xMin] + [$hclk_box xMax]) / 2}] [expr {[[$block getCoreArea] yMax] - round(1.0 * $dbu)}]]
set hclk_loads {}
foreach iterm [$hclk_net getITerms] {
    if {[$iterm isInputSignal]} { lappend hclk_loads $iterm }
}
drive $hclk_root $hclk_loads
[$hclk_root findITerm A] connect $hclk_net
clock_tree_synthesis -clk_nets clkbuf_hclk_root_net -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
    -sink_clustering_size $::env(FTNR_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(FTNR_CLUSTER_DIAMETER) \
    -root_buf $::env(FTNR_HCLK_BUFFER) -tree_buf $::env(FTNR_HCLK_BUFFER) -sink_clustering_buffer $::env(FTNR_CLOCK_BUFFER) \
    -buf_list [list $::env(FTNR_HCLK_BUFFER) $::env(FTNR_CLOCK_BUFFER)]
source $::env(FTNR_ROOT)/flow/clock_balance.tcl
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# The chains are stitched again in this session, and the repair that
# follows runs in a session of its own, since the resizer kept the removed
# scan buffers of the old order.
source $::env(FTNR_ROOT)/flow/scan_reorder.tcl
check_placement -verbose
write_db $::env(FTNR_OUTPUT)

