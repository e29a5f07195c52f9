include flow/stages.mk

FLOW_DIR     := build/flow
FLOW_RESULTS := $(FLOW_DIR)/results
PLACED_ODB   := $(FLOW_RESULTS)/3_place.odb
FLOW_THREADS := 6
M            ?= 4

# The platform sets DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 has no scan twin. The RVT XOR2 and XNOR2 cells have
# an arc at FF that their SS view lacks, so the timer would time them at FF
# on arcs that are not their own (check-corner-arcs).
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* \
	XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR))/orfs \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	M=$(M)
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/ftnr/base

# Each stage writes its start and end to one file, for the run records.
STAGE_TIMES = $(FLOW_DIR)/stage_times.txt
define stage_time
	mkdir -p $(FLOW_DIR) && echo "$$(date +%s) $(1) $(2)" >> $(STAGE_TIMES)
endef

# Runs one Tcl stage of ours in the platform's environment.
# $(1) script, $(2) log name, $(3) further variables
define flow_stage
	mkdir -p $(FLOW_DIR)/reports
	$(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) \
		FTNR_REPORTS=$(abspath $(FLOW_DIR)/reports) \
		FTNR_SDC=$(abspath constraints/ftnr_flow.sdc) $(3)
endef

# A stage is redone only when the hash of its inputs changes. The hash file
# is rewritten only then, so make sees a new date on it only then.
FLOW_HASH = flow/stage_hash.sh
FLOW_PYTHON = $(or $(PYTHON_EXE),python3)

SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/config.mk \
	flow/report_synth.tcl flow/load.tcl
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl \
	flow/pdn.tcl flow/load.tcl flow/config.mk flow/stages.mk $(wildcard constraints/*.sdc)
GLOBAL_PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb flow/global_place.tcl flow/revision_cells.tcl flow/load.tcl \
	flow/config.mk flow/stages.mk $(wildcard constraints/*.sdc)
PLACE_INPUTS = $(FLOW_RESULTS)/3_1_global_place.odb flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/spare_mix.txt \
	flow/report_paths.tcl flow/checks.tcl flow/place_picture.py flow/load.tcl flow/config.mk flow/stages.mk $(wildcard constraints/*.sdc)

# The stages after placement time both corners, so their inputs are the
# corner loader and the stage report besides their own script.
CORNER_INPUTS = flow/load_corners.tcl flow/report_stage.tcl flow/config.mk flow/stages.mk $(wildcard constraints/*.sdc)
CTS_TREE_INPUTS = $(FLOW_RESULTS)/3_place.odb flow/cts_tree.tcl flow/clock_gates.tcl flow/clock_trunk.tcl flow/clock_balance.tcl \
	flow/scan_reorder.tcl $(CORNER_INPUTS)
CTS_INPUTS = $(FLOW_RESULTS)/4_1_cts_tree.odb flow/cts.tcl $(CORNER_INPUTS)
GROUTE_INPUTS = $(FLOW_RESULTS)/4_cts.odb flow/global_route.tcl $(CORNER_INPUTS)
ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb flow/detail_route.tcl $(CORNER_INPUTS)
FINAL_INPUTS = $(FLOW_RESULTS)/5_2_route.odb flow/finish.tcl $(CORNER_INPUTS)
ECO_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef flow/eco.tcl $(CORNER_INPUTS)

# PLACEMENT SETTINGS
PLACE_SETTINGS = FTNR_PORT_BUFFER=BUFx2_ASAP7_75t_L

# CLOCK TREE AND REPAIR SETTINGS
# Margins are in ps. Hold is repaired at both corners, and binds at the fast one.
# The clk trunk is an H-tree from the root under the pin through feed,
# branch, slice and column buffers to the taps, the buffer size falling
# level by level (root first, taps last). A tap drives at most 12 sinks,
# which are clock gates or leaf buffers. Gates are copied until each copy
# clocks at most 20 registers within 30 um, and the ungated registers are
# grouped the same way under BUFx6f leaf buffers, whose delay is close to a
# gate's. The SRAM gates drive the 25 fF macro clock pin and are one size
# larger. A leaf slower than 35 ps at TT on the M3 estimate is split, since
# routing read leaves up to 1.4 times slower against the 60 ps limit.
# Leaves more than 30 ps early on the M3 estimate get delay buffers of about
# 15 ps each.
CTS_TREE_SETTINGS = FTNR_TRUNK_BUFFERS=BUFx24_ASAP7_75t_L,BUFx24_ASAP7_75t_L,BUFx24_ASAP7_75t_L,BUFx16f_ASAP7_75t_L,BUFx16f_ASAP7_75t_L,BUFx12f_ASAP7_75t_L \
	FTNR_TAP_SINKS=12 FTNR_COLUMN_TAPS=10 FTNR_CLOCK_BUFFER=BUFx6f_ASAP7_75t_L FTNR_HCLK_BUFFER=BUFx12f_ASAP7_75t_L \
	FTNR_SRAM_GATE=ICGx5_ASAP7_75t_L FTNR_REGISTER_GATE=ICGx4_ASAP7_75t_L FTNR_GATE_SINKS=20 FTNR_GATE_SPAN=30 \
	FTNR_LEAF_SINKS=20 FTNR_LEAF_SPAN=30 FTNR_CLUSTER_SIZE=20 FTNR_CLUSTER_DIAMETER=30 FTNR_LEAF_RADIUS=30 \
	FTNR_BALANCE_WINDOW=30 FTNR_HCLK_BALANCE_WINDOW=15 FTNR_DELAY_BUFFER=BUFx2_ASAP7_75t_L FTNR_DELAY_BUFFER_PS=15 FTNR_CLOCK_SLEW_TARGET=35
CTS_SETTINGS = FTNR_SETUP_MARGIN=10 FTNR_HOLD_MARGIN=10
# Against the global-route estimate, extraction after routing took 35 to 46
# ps of setup at SS and 7 to 13 ps of hold at FF, so both keep a margin
# there. Slew keeps its margin in the repair limit of the stages.
GROUTE_SETTINGS = FTNR_SETUP_MARGIN=60 FTNR_HOLD_MARGIN=15 FTNR_SLEW_MARGIN=0 \
	FTNR_SLEW_BUFFER=BUFx4_ASAP7_75t_L FTNR_SPARE_ADJUSTMENT=0.5
# The ECO repairs against the final SPEF, whose slew ran up to 26 ps over
# sign-off's. On the extracted parasitics it takes setup up to 25 ps and
# hold up to 10 ps, which sign-off of the first clean build left at 15 and 5.
ECO_SETTINGS = FTNR_SLEW_MARGIN=10 FTNR_SETUP_MARGIN=25 FTNR_HOLD_MARGIN=10 FTNR_ECO_HALO=1.0

.PHONY: synth floorplan place cts groute route final gds eco check-floorplan check-floorplan-bad check-corner-arcs check-corner-arcs-bad flow-clean FORCE

synth: $(FLOW_RESULTS)/1_synth.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
groute: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_2_route.odb
final: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
gds: final
eco: $(FLOW_RESULTS)/7_eco.odb $(FLOW_RESULTS)/7_eco.gds

$(FLOW_RESULTS)/1_synth.hash: FORCE
	@$(FLOW_HASH) $@ "M=$(M) DONT_USE=$(FLOW_DONT_USE)" $(SYNTH_INPUTS)

$(FLOW_RESULTS)/2_floorplan.hash: $(FLOW_RESULTS)/1_synth.v FORCE
	@$(FLOW_HASH) $@ "" $(FLOORPLAN_INPUTS)

$(FLOW_RESULTS)/3_1_global_place.hash: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	@$(FLOW_HASH) $@ "" $(GLOBAL_PLACE_INPUTS)

$(FLOW_RESULTS)/3_place.hash: $(FLOW_RESULTS)/3_1_global_place.odb FORCE
	@$(FLOW_HASH) $@ "$(PLACE_SETTINGS)" $(PLACE_INPUTS)

$(FLOW_RESULTS)/4_1_cts_tree.hash: $(FLOW_RESULTS)/3_place.odb FORCE
	@$(FLOW_HASH) $@ "$(CTS_TREE_SETTINGS)" $(CTS_TREE_INPUTS)

$(FLOW_RESULTS)/4_cts.hash: $(FLOW_RESULTS)/4_1_cts_tree.odb FORCE
	@$(FLOW_HASH) $@ "$(CTS_SETTINGS)" $(CTS_INPUTS)

$(FLOW_RESULTS)/5_1_grt.hash: $(FLOW_RESULTS)/4_cts.odb FORCE
	@$(FLOW_HASH) $@ "$(GROUTE_SETTINGS)" $(GROUTE_INPUTS)

$(FLOW_RESULTS)/5_2_route.hash: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	@$(FLOW_HASH) $@ "" $(ROUTE_INPUTS)

$(FLOW_RESULTS)/6_final.hash: $(FLOW_RESULTS)/5_2_route.odb FORCE
	@$(FLOW_HASH) $@ "" $(FINAL_INPUTS)

$(FLOW_RESULTS)/7_eco.hash: $(FLOW_RESULTS)/6_final.odb FORCE
	@$(FLOW_HASH) $@ "$(ECO_SETTINGS)" $(ECO_INPUTS)

# SYNTHESIS
$(FLOW_RESULTS)/1_synth.v: $(FLOW_RESULTS)/1_synth.hash
	$(call stage_time,synth,start)
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	$(call flow_stage,flow/report_synth.tcl,1_3_report,FTNR_NETLIST=$(abspath $@.tmp))
	mv $@.tmp $@
	$(call stage_time,synth,end)

# FLOORPLAN, SCAN FLOPS AND POWER GRID
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_floorplan.hash
	$(call stage_time,floorplan,start)
	rm -f $@
	$(call flow_stage,flow/floorplan.tcl,2_floorplan,FTNR_NETLIST=$(abspath $(FLOW_RESULTS)/1_synth.v) FTNR_OUTPUT=$(abspath $@.tmp))
	mv $@.tmp $@
	$(call stage_time,floorplan,end)

# GLOBAL PLACEMENT
$(FLOW_RESULTS)/3_1_global_place.odb: $(FLOW_RESULTS)/3_1_global_place.hash
	$(call stage_time,global_place,start)
	rm -f $@
	$(call flow_stage,flow/global_place.tcl,3_1_global_place,FTNR_INPUT=$(abspath $(FLOW_RESULTS)/2_floorplan.odb) FTNR_OUTPUT=$(abspath $@.tmp))
	mv $@.tmp $@
	$(call stage_time,global_place,end)

# SCAN CHAINS, REPAIR, LEGALIZATION AND CI CHECKS
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_place.hash
	$(call stage_time,place,start)
	rm -f $@
	$(call flow_stage,flow/place.tcl,3_place,FTNR_INPUT=$(abspath $(FLOW_RESULTS)/3_1_global_place.odb) FTNR_OUTPUT=$(abspath $@.tmp) $(PLACE_SETTINGS))
	$(FLOW_PYTHON) flow/place_picture.py $(FLOW_DIR)/reports/3_place_cells.txt $(FLOW_DIR)/reports/3_place.png
	mv $@.tmp $@
	$(call stage_time,place,end)

# CLOCK TREE, SRAM CLOCKS AND SCAN ORDER
$(FLOW_RESULTS)/4_1_cts_tree.odb: $(FLOW_RESULTS)/4_1_cts_tree.hash
	$(call stage_time,cts_tree,start)
	rm -f $@
	$(call flow_stage,flow/cts_tree.tcl,4_1_cts_tree,FTNR_INPUT=$(abspath $(FLOW_RESULTS)/3_place.odb) FTNR_OUTPUT=$(abspath $@.tmp) $(CTS_TREE_SETTINGS))
	mv $@.tmp $@
	$(call stage_time,cts_tree,end)

# REPAIR AFTER THE TREE AT BOTH CORNERS
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_cts.hash
	$(call stage_time,cts,start)
	rm -f $@
	$(call flow_stage,flow/cts.tcl,4_cts,FTNR_INPUT=$(abspath $(FLOW_RESULTS)/4_1_cts_tree.odb) FTNR_OUTPUT=$(abspath $@.tmp) $(CTS_SETTINGS))
	mv $@.tmp $@
	$(call stage_time,cts,end)

# GLOBAL ROUTE AND REPAIR ON ITS PARASITICS
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/5_1_grt.hash
	$(call stage_time,global_route,start)
	rm -f $@
	$(call flow_stage,flow/global_route.tcl,5_1_grt,FTNR_INPUT=$(abspath $(FLOW_RESULTS)/4_cts.odb) FTNR_OUTPUT=$(abspath $@.tmp) $(GROUTE_SETTINGS))
	mv $@.tmp $@
	$(call stage_time,global_route,end)

# DETAILED ROUTE
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_route.hash
	$(call stage_time,detailed_route,start)
	rm -f $@
	$(call flow_stage,flow/detail_route.tcl,5_2_route,FTNR_INPUT=$(abspath $(FLOW_RESULTS)/5_1_grt.odb) FTNR_OUTPUT=$(abspath $@.tmp))
	mv $@.tmp $@
	$(call stage_time,detailed_route,end)

# FILL, FINAL DATABASE, NETLIST AND EXTRACTED TIMING
# The DEF goes to the platform's results folder, whose layout technology
# finds the LEFs relative to it.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.hash
	$(call stage_time,final,start)
	rm -f $@ $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(ORFS_RESULTS)
	$(call flow_stage,flow/finish.tcl,6_final,FTNR_INPUT=$(abspath $(FLOW_RESULTS)/5_2_route.odb) FTNR_OUTPUT=$(abspath $@.tmp) \
		FTNR_DEF=$(abspath $(ORFS_RESULTS)/6_final.def) FTNR_NETLIST=$(abspath $(FLOW_RESULTS)/6_final.v) \
		FTNR_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef))
	mv $@.tmp $@
	$(call stage_time,final,end)

# GDS
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(call stage_time,final_gds,start)
	rm -f $(ORFS_RESULTS)/6_1_merged.gds
	$(ORFS) do-klayout_tech do-klayout do-gds-merged
	$(FLOW_PYTHON) flow/routed_picture.py $(ORFS_RESULTS)/6_1_merged.gds $(FLOW_DIR)/reports/6_final.png
	cp $(ORFS_RESULTS)/6_1_merged.gds $@
	$(call stage_time,final_gds,end)

# ECO ON THE ROUTED DATABASE
# The platform streams the layout from a results folder of its own, here
# that of the variant eco, and looks there for the DEF under the final
# stage's name. A route that stops on pins without access (DRT-1231) lists
# them, and the stage is run again with their surroundings cleared, up to
# three times. The list starts empty in every build of the stage.
ECO_ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/ftnr/eco
ECO_BLOCKED_PINS = $(FLOW_DIR)/reports/7_eco_blocked_pins.txt

$(FLOW_RESULTS)/7_eco.odb: $(FLOW_RESULTS)/7_eco.hash
	$(call stage_time,eco,start)
	rm -f $@ $(FLOW_RESULTS)/7_eco.gds $(ECO_BLOCKED_PINS)
	mkdir -p $(ECO_ORFS_RESULTS) $(FLOW_DIR)/reports
	for attempt in 1 2 3; do \
		listed=$$(cat $(ECO_BLOCKED_PINS) 2>/dev/null | wc -l); \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco \
			FTNR_REPORTS=$(abspath $(FLOW_DIR)/reports) FTNR_SDC=$(abspath constraints/ftnr_flow.sdc) \
			FTNR_INPUT=$(abspath $(FLOW_RESULTS)/6_final.odb) FTNR_INPUT_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) \
			FTNR_OUTPUT=$(abspath $@.tmp) FTNR_DEF=$(abspath $(ECO_ORFS_RESULTS)/6_final.def) \
			FTNR_NETLIST=$(abspath $(FLOW_RESULTS)/7_eco.v) FTNR_SPEF=$(abspath $(FLOW_RESULTS)/7_eco.spef) \
			$(ECO_SETTINGS) && break; \
		[ $$(cat $(ECO_BLOCKED_PINS) 2>/dev/null | wc -l) -gt $$listed ] && [ $$attempt -lt 3 ] || exit 1; \
	done
	mv $@.tmp $@
	$(call stage_time,eco,end)

$(FLOW_RESULTS)/7_eco.gds: $(FLOW_RESULTS)/7_eco.odb
	$(call stage_time,eco_gds,start)
	rm -f $(ECO_ORFS_RESULTS)/6_1_merged.gds
	mkdir -p $(FLOW_DIR)/orfs/logs/asap7/ftnr/eco
	$(ORFS) FLOW_VARIANT=eco do-klayout_tech do-klayout do-gds-merged
	$(FLOW_PYTHON) flow/routed_picture.py $(ECO_ORFS_RESULTS)/6_1_merged.gds $(FLOW_DIR)/reports/7_eco.png
	cp $(ECO_ORFS_RESULTS)/6_1_merged.gds $@
	$(call stage_time,eco_gds,end)

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	FTNR_DB=$< openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# The check must fail on each of its bad inputs.
FLOORPLAN_BAD = floorplan_mirrored_macro floorplan_wrong_outline
check-floorplan-bad: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_DIR)/checks
	for case in $(FLOORPLAN_BAD); do \
	  FTNR_DB=$< FTNR_DB_OUT=$(FLOW_DIR)/checks/$$case.odb openroad -exit -no_init -threads 1 tests/cases/$$case.tcl > /dev/null || exit 1; \
	  ! FTNR_DB=$(FLOW_DIR)/checks/$$case.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(FLOW_DIR)/checks/$$case.log 2>&1 || exit 1; \
	  echo "$$case:"; grep "^FAIL" $(FLOW_DIR)/checks/$$case.log || exit 1; \
	done

# ARCS AT EVERY CORNER
ARCS_DB ?= $(PLACED_ODB)
check-corner-arcs: $(ARCS_DB)
	$(call flow_stage,scripts/check_corner_arcs.tcl,check_corner_arcs,FTNR_DB=$(abspath $(ARCS_DB)))

# The same check on a copy with one barred cell must fail.
ARCS_BAD_DB = $(FLOW_DIR)/checks/corner_arcs_rvt_xor.odb
check-corner-arcs-bad: $(ARCS_DB)
	mkdir -p $(dir $(ARCS_BAD_DB))
	FTNR_DB=$(ARCS_DB) FTNR_DB_OUT=$(ARCS_BAD_DB) openroad -exit -no_init -threads 1 tests/cases/corner_arcs_rvt_xor.tcl
	! $(MAKE) --no-print-directory check-corner-arcs ARCS_DB=$(ARCS_BAD_DB) > $(FLOW_DIR)/checks/corner_arcs_rvt_xor.log 2>&1
	grep "^check-corner-arcs: FAIL" $(FLOW_DIR)/checks/corner_arcs_rvt_xor.log

flow-clean:
	rm -rf $(FLOW_DIR)

# REVISION BIT FLIP TRIAL
# One REVISION bit is flipped on the routed ECO database as a later
# metal-only release would do it, and the layers of the two GDS files are
# compared. It is a trial of the method and builds no release.
REVISION_BIT        ?= 0
FLIP_ORFS_RESULTS    = $(FLOW_DIR)/orfs/results/asap7/ftnr/revision_flip
FLIP_REPORT          = $(FLOW_DIR)/reports/9_revision_flip_layers.txt
.PHONY: revision-flip
revision-flip: $(FLOW_RESULTS)/7_eco.odb $(FLOW_RESULTS)/7_eco.gds
	mkdir -p $(FLIP_ORFS_RESULTS) $(FLOW_DIR)/orfs/logs/asap7/ftnr/revision_flip
	$(call flow_stage,flow/revision_flip.tcl,9_revision_flip,FTNR_INPUT=$(abspath $(FLOW_RESULTS)/7_eco.odb) \
		FTNR_OUTPUT=$(abspath $(FLOW_RESULTS)/9_revision_flip.odb) FTNR_DEF=$(abspath $(FLIP_ORFS_RESULTS)/6_final.def) \
		FTNR_REVISION_BIT=$(REVISION_BIT))
	rm -f $(FLIP_ORFS_RESULTS)/6_1_merged.gds
	$(ORFS) FLOW_VARIANT=revision_flip do-klayout_tech do-klayout do-gds-merged
	cp $(FLIP_ORFS_RESULTS)/6_1_merged.gds $(FLOW_RESULTS)/9_revision_flip.gds
	timeout 900 $(FLOW_PYTHON) scripts/layer_digest.py write --source "7_eco.gds before the flip" \
		$(FLOW_RESULTS)/7_eco.gds ftnr $(FLOW_DIR)/reports/9_revision_flip_base.txt
	status=0; timeout 900 $(FLOW_PYTHON) scripts/layer_digest.py compare $(FLOW_DIR)/reports/9_revision_flip_base.txt \
		$(FLOW_RESULTS)/9_revision_flip.gds ftnr > $(FLIP_REPORT) || status=$$?; \
	cat $(FLIP_REPORT); test $$status -le 1
