# PROJECT'S OWN CHECKS
# CHECK_DB is the layout under check. NETLIST_DB is the database whose
# netlist is simulated, the same one unless a bad input is given.
FLOW_RESULTS  ?= build/flow/results
CHECKS_DIR    := build/checks
CHECK_DB      ?= $(FLOW_RESULTS)/6_final.odb
NETLIST_DB    ?= $(CHECK_DB)
CHECK_NETLIST := $(CHECKS_DIR)/$(basename $(notdir $(NETLIST_DB))).v
CHECK_THREADS := 4
CHECK_OPENROAD = timeout 600 openroad -exit -no_init -threads $(CHECK_THREADS)
SIM_MODELS    := $(CHECKS_DIR)/cells.v scripts/sim/cell_models.v

# A generated file is replaced only when its content changes, so that the
# simulators rebuild only then.
replace_if_changed = if cmp -s $(1).tmp $(1); then rm $(1).tmp; else mv $(1).tmp $(1); fi

CHECK_PYTHON  := $(or $(PYTHON_EXE),python3)

.PHONY: check-macros check-macros-gds check-clock-tree check-slvt check-scan check-reset-x \
	check-bad-inputs check-bad-inputs-gds check-clock-tree-bad checks-force

# MACRO RELEASE
# The database check also writes the placement table that the GDS check
# compares against. The GDS is the one handed over.
MACRO_TABLE = $(CHECKS_DIR)/macros_$(basename $(notdir $(CHECK_DB))).txt
CHECK_GDS  ?= $(FLOW_RESULTS)/7_eco.gds
check-macros:
	mkdir -p $(CHECKS_DIR)
	rm -f $(MACRO_TABLE)
	FTNR_DB=$(CHECK_DB) FTNR_MACRO_TABLE=$(MACRO_TABLE) $(CHECK_OPENROAD) scripts/check_macros.tcl

check-macros-gds: check-macros
	timeout 600 $(CHECK_PYTHON) scripts/check_macros_gds.py $(CHECK_GDS) $(MACRO_TABLE)

# CLOCK TREE
# Measured on the routed database with its own SPEF at SS and FF, or with
# an empty CHECK_SPEF on the placement estimate before routing. The limits
# are those of release 1.3, set for a block that the chip balances to four
# instances of this insertion: the latest clk register at most 350 ps
# after the pin at SS, the spread of the clk registers at most 60 ps at SS
# and at FF, every SRAM clock pin within 20 ps of the register mean, and
# the hclk spread no wider than its release 1.1 figure (31.2 ps at SS).
# Every net of either tree, trunk and ports included, stays within 60 ps
# of slew at TT, the clock pin limit of sign-off, and every clk trunk net
# carries its non-default rule.
CLOCK_SKEW_LIMIT_PS ?= 60
FABRIC_SKEW_LIMIT_PS ?= 31.2
CLOCK_SRAM_OFFSET_LIMIT_PS ?= 20
CLOCK_INSERTION_LIMIT_PS ?= 350
CLOCK_NET_SLEW_LIMIT_PS ?= 60
# Every net that a tree cell drives must be in the SPEF.
CLOCK_UNANNOTATED_LIMIT ?= 0
CHECK_SPEF ?= $(basename $(CHECK_DB)).spef
CLOCK_REPORT = $(CHECKS_DIR)/clock_tree_$(basename $(notdir $(CHECK_DB))).txt
check-clock-tree:
	mkdir -p $(CHECKS_DIR)
	$(call flow_stage,scripts/check_clock_tree.tcl,check_clock_tree,FTNR_DB=$(abspath $(CHECK_DB)) \
		FTNR_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF))) FTNR_REPORT=$(abspath $(CLOCK_REPORT)) \
		FTNR_CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT_PS) FTNR_FABRIC_SKEW_LIMIT=$(FABRIC_SKEW_LIMIT_PS) \
		FTNR_SRAM_OFFSET_LIMIT=$(CLOCK_SRAM_OFFSET_LIMIT_PS) FTNR_UNANNOTATED_LIMIT=$(CLOCK_UNANNOTATED_LIMIT) \
		FTNR_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT_PS) FTNR_NET_SLEW_LIMIT=$(CLOCK_NET_SLEW_LIMIT_PS))

# SLVT SHARE
SLVT_DESIGN ?= $(CHECK_DB)
SLVT_TOP    ?= ftnr
check-slvt:
	FTNR_DESIGN=$(SLVT_DESIGN) FTNR_TOP=$(SLVT_TOP) $(CHECK_OPENROAD) scripts/check_slvt.tcl

# NETLIST AND CELL MODELS
$(CHECK_NETLIST): checks-force
	mkdir -p $(@D)
	FTNR_DB=$(NETLIST_DB) FTNR_NETLIST=$@.tmp $(CHECK_OPENROAD) scripts/write_netlist.tcl
	$(call replace_if_changed,$@)

# Models of every cell that the Liberty files describe fully, at TT.
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz))
$(CHECKS_DIR)/cells.v:
	mkdir -p $(@D)
	timeout 600 yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# SCAN SHIFT
SCAN_DIR = $(CHECKS_DIR)/scan/$(basename $(notdir $(NETLIST_DB)))
check-scan: $(SCAN_DIR)/obj/Vscan_shift_tb
	timeout 300 $< > $(SCAN_DIR)/shift.log 2>&1; status=$$?; cat $(SCAN_DIR)/shift.log; \
	test $$status -eq 0 && grep -q "^check-scan: pass" $(SCAN_DIR)/shift.log

$(SCAN_DIR)/chains.svh: checks-force
	mkdir -p $(@D)
	FTNR_DB=$(CHECK_DB) FTNR_CHAINS=$@.tmp $(CHECK_OPENROAD) scripts/scan_chains.tcl
	$(call replace_if_changed,$@)

$(SCAN_DIR)/obj/Vscan_shift_tb: $(SCAN_DIR)/chains.svh $(CHECK_NETLIST) $(SIM_MODELS) scripts/sim/scan_shift_tb.sv
	timeout 1800 verilator --binary --timing -j $(CHECK_THREADS) --threads 1 --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module scan_shift_tb \
		-Mdir $(SCAN_DIR)/obj -I$(SCAN_DIR) $(SIM_MODELS) $(CHECK_NETLIST) scripts/sim/scan_shift_tb.sv \
		> $(SCAN_DIR)/build.log 2>&1 || (tail -20 $(SCAN_DIR)/build.log; false)

# RESET WITH UNKNOWN INPUTS
RESET_X_DIR = $(CHECKS_DIR)/reset_x/$(basename $(notdir $(NETLIST_DB)))
check-reset-x: $(CHECK_NETLIST) $(SIM_MODELS)
	mkdir -p $(RESET_X_DIR)
	timeout 900 iverilog -g2005 -s reset_x_tb -o $(RESET_X_DIR)/sim.vvp $(SIM_MODELS) $(CHECK_NETLIST) scripts/sim/reset_x_tb.v
	timeout 900 vvp -n $(RESET_X_DIR)/sim.vvp > $(RESET_X_DIR)/sim.log 2>&1; status=$$?; cat $(RESET_X_DIR)/sim.log; \
	test $$status -eq 0 && grep -q "^check-reset-x: pass" $(RESET_X_DIR)/sim.log

# BAD INPUTS
# Each check must fail on its own bad input with its own FAIL line, so a
# crash or a missing file does not count as a catch.
BAD_INPUTS = macros_withdrawn_master scan_skipped_flop reset_x_held_valid
define expect_failure
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) > $(CHECKS_DIR)/$(3).log 2>&1
	grep "^$(1): FAIL" $(CHECKS_DIR)/$(3).log
endef
check-bad-inputs: $(SIM_MODELS)
	for case in $(BAD_INPUTS); do \
	  FTNR_DB=$(CHECK_DB) FTNR_DB_OUT=$(CHECKS_DIR)/$$case.odb $(CHECK_OPENROAD) tests/cases/$$case.tcl || exit 1; \
	done
	$(call expect_failure,check-macros,CHECK_DB=$(CHECKS_DIR)/macros_withdrawn_master.odb,macros_withdrawn_master)
	$(call expect_failure,check-slvt,SLVT_DESIGN=tests/cases/slvt_heavy.v SLVT_TOP=slvt_heavy,slvt_heavy)
	$(call expect_failure,check-scan,NETLIST_DB=$(CHECKS_DIR)/scan_skipped_flop.odb,scan_skipped_flop)
	$(call expect_failure,check-reset-x,NETLIST_DB=$(CHECKS_DIR)/reset_x_held_valid.odb,reset_x_held_valid)
	@echo "check-bad-inputs: every check failed on its bad input"

# The GDS and clock tree checks need the routed layout, so their bad inputs
# are made from it and run apart from the ones above. Each log must also
# name the fault that was put in.
check-bad-inputs-gds:
	mkdir -p $(CHECKS_DIR)
	for case in macros_withdrawn_gds macros_extra_gds; do \
	  timeout 600 $(CHECK_PYTHON) tests/cases/$$case.py $(CHECK_GDS) $(CHECKS_DIR)/$$case.gds || exit 1; \
	done
	$(call expect_failure,check-macros-gds,CHECK_GDS=$(CHECKS_DIR)/macros_withdrawn_gds.gds,macros_withdrawn_gds)
	grep -q "u_fm1_q/u_macro is a fakeram_256x128" $(CHECKS_DIR)/macros_withdrawn_gds.log
	$(call expect_failure,check-macros-gds,CHECK_GDS=$(CHECKS_DIR)/macros_extra_gds.gds,macros_extra_gds)
	grep -q "13 references to fakeram_256x64" $(CHECKS_DIR)/macros_extra_gds.log
	@echo "check-bad-inputs-gds: the GDS check failed on both bad inputs"

# The nets of the inserted buffer chain are not in the SPEF, so they are
# timed on pin loads alone, which only makes the late branch earlier. The
# parasitics count lets through the eight chain nets and the leaf net whose
# SPEF still holds the flop that was moved off it.
check-clock-tree-bad:
	mkdir -p $(CHECKS_DIR)
	FTNR_DB=$(CHECK_DB) FTNR_DB_OUT=$(CHECKS_DIR)/clock_tree_late_branch.odb \
	  $(CHECK_OPENROAD) tests/cases/clock_tree_late_branch.tcl
	$(call expect_failure,check-clock-tree,CHECK_DB=$(CHECKS_DIR)/clock_tree_late_branch.odb \
	  CHECK_SPEF=$(CHECK_SPEF) CLOCK_UNANNOTATED_LIMIT=9,clock_tree_late_branch)
	grep -q "^check-clock-tree: FAIL.*clk register skew at SS" $(CHECKS_DIR)/clock_tree_late_branch.log
	@echo "check-clock-tree-bad: the clock tree check failed on its bad input"

# TEN WORST SETUP PATHS
# At SS on the flow's own parasitics of the database, with the launching
# register's late clock arrival and the capturing one's early arrival as
# the timer uses them.
WORST_DB     ?= $(CHECK_DB)
WORST_REPORT ?= $(CHECKS_DIR)/worst_paths_$(basename $(notdir $(WORST_DB))).txt
.PHONY: worst-paths
worst-paths:
	mkdir -p $(dir $(WORST_REPORT))
	$(call flow_stage,scripts/worst_paths.tcl,worst_paths,FTNR_DB=$(abspath $(WORST_DB)) \
		FTNR_SPEF=$(abspath $(basename $(WORST_DB)).spef) FTNR_REPORT=$(abspath $(WORST_REPORT)))
