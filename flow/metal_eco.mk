# RELEASE 1.2 METAL-ONLY ECO
# Starts from the routed release 1.1 database (7_eco.odb) of the same build
# and the patched copy of the sources (eco/function.mk). Every stage is redone
# only when the hash of its inputs changes, as in flow.mk.
# The ECO runs at a thread count of its own, since it runs beside sign-off
# of release 1.1 in make signoff.
METAL_THREADS := 4
# The patch avoids loading nets wired above ECO_KEEP_LAYER, and the new
# wiring uses M2 to ECO_TOP_LAYER. Three touched nets of release 1.2 had M5
# wiring that is routed again, so M5 changes anyway, and the route on M2 to
# M4 alone left shorts on M2 that the router could not clear.
ECO_KEEP_LAYER := M4
ECO_TOP_LAYER  := M5
METAL_DIR      = $(FLOW_DIR)/metal_eco
METAL_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR))/orfs_release_1.2 \
	NUM_CORES=$(METAL_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	M=$(M)
define metal_stage
	mkdir -p $(FLOW_DIR)/reports
	$(METAL_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) \
		FTNR_REPORTS=$(abspath $(FLOW_DIR)/reports) FTNR_SDC=$(abspath constraints/ftnr_flow.sdc) \
		FTNR_ECO_KEEP_LAYER=$(ECO_KEEP_LAYER) FTNR_ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(3)
endef
METAL_SYNTH_RESULTS = $(FLOW_DIR)/orfs_release_1.2/results/asap7/ftnr/base
METAL_ORFS_RESULTS  = $(FLOW_DIR)/orfs/results/asap7/ftnr/release_1.2

METAL_SYNTH_INPUTS = $(ECO_SUMS) flow/config.mk flow/load.tcl
METAL_PATCH_INPUTS = $(FLOW_RESULTS)/1_synth.v $(FLOW_RESULTS)/8_0_synth.v $(FLOW_RESULTS)/7_eco.odb \
	$(FLOW_RESULTS)/7_eco.spef flow/load_corners.tcl $(wildcard constraints/*.sdc) \
	flow/eco_flatten.tcl flow/eco_patch.tcl flow/eco_patch.py flow/check_patch_drive.py flow/check_patch_function.py flow/eco_try.tcl flow/eco_apply.tcl \
	flow/eco_route.py flow/spare_mix.txt flow/load.tcl flow/config.mk
METAL_ROUTE_INPUTS = $(FLOW_RESULTS)/8_1_patch.odb flow/eco_route.tcl flow/eco_route.py flow/eco_repair.py flow/config.mk
METAL_FINISH_INPUTS = $(FLOW_RESULTS)/8_2_route.odb $(FLOW_RESULTS)/7_eco.odb $(FLOW_RESULTS)/7_eco.spef flow/eco_finish.tcl \
	flow/report_patch_nets.tcl flow/report_pilot_paths.tcl $(CORNER_INPUTS)

.PHONY: metal-eco metal-synth

metal-synth: $(FLOW_RESULTS)/8_0_synth.v
metal-eco: $(FLOW_RESULTS)/8_metal_eco.odb $(FLOW_RESULTS)/8_metal_eco.gds

$(FLOW_RESULTS)/8_0_synth.hash: $(ECO_STAMP) FORCE
	@$(FLOW_HASH) $@ "M=$(M) DONT_USE=$(FLOW_DONT_USE)" $(METAL_SYNTH_INPUTS)

$(FLOW_RESULTS)/8_1_patch.hash: $(FLOW_RESULTS)/8_0_synth.v $(FLOW_RESULTS)/7_eco.odb FORCE
	@$(FLOW_HASH) $@ "ECO_KEEP_LAYER=$(ECO_KEEP_LAYER)" $(METAL_PATCH_INPUTS)

$(FLOW_RESULTS)/8_2_route.hash: $(FLOW_RESULTS)/8_1_patch.odb FORCE
	@$(FLOW_HASH) $@ "ECO_TOP_LAYER=$(ECO_TOP_LAYER)" $(METAL_ROUTE_INPUTS)

$(FLOW_RESULTS)/8_metal_eco.hash: $(FLOW_RESULTS)/8_2_route.odb FORCE
	@$(FLOW_HASH) $@ "" $(METAL_FINISH_INPUTS)

# SYNTHESIS OF THE CHANGED SOURCES
# Same settings as the frozen design's synthesis, on the patched copy. This
# netlist is what sign-off of release 1.2 proves the ECO equal to.
$(FLOW_RESULTS)/8_0_synth.v: $(FLOW_RESULTS)/8_0_synth.hash
	$(call stage_time,metal_synth,start)
	rm -rf $(METAL_SYNTH_RESULTS)
	$(METAL_ORFS) do-yosys-canonicalize do-yosys \
		VERILOG_FILES="$$(ls $(abspath $(ECO_SRC))/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')"
	cp $(METAL_SYNTH_RESULTS)/1_2_yosys.v $@
	$(call stage_time,metal_synth,end)

# PATCH ON THE ROUTED DATABASE
# Both syntheses are flattened with the routed netlist's names, the patch is
# computed and mapped onto free spares, and the edits are applied.
$(FLOW_RESULTS)/8_1_patch.odb: $(FLOW_RESULTS)/8_1_patch.hash
	$(call stage_time,metal_patch,start)
	rm -rf $@ $(METAL_DIR)
	mkdir -p $(METAL_DIR)
	$(call metal_stage,flow/eco_flatten.tcl,8_1_flatten_frozen,FTNR_NETLIST=$(abspath $(FLOW_RESULTS)/1_synth.v) \
		FTNR_FLAT=$(abspath $(METAL_DIR)/frozen_synth.v))
	$(call metal_stage,flow/eco_flatten.tcl,8_1_flatten_changed,FTNR_NETLIST=$(abspath $(FLOW_RESULTS)/8_0_synth.v) \
		FTNR_FLAT=$(abspath $(METAL_DIR)/changed_synth.v))
	$(call metal_stage,flow/eco_patch.tcl,8_1_patch,FTNR_INPUT=$(abspath $(FLOW_RESULTS)/7_eco.odb) \
		FTNR_INPUT_SPEF=$(abspath $(FLOW_RESULTS)/7_eco.spef) \
		FTNR_FROZEN_SYNTH=$(abspath $(METAL_DIR)/frozen_synth.v) FTNR_CHANGED_SYNTH=$(abspath $(METAL_DIR)/changed_synth.v) \
		FTNR_ECO_WORK=$(abspath $(METAL_DIR)) FTNR_ECO_NETS=$(abspath $(METAL_DIR)/nets.txt) \
		FTNR_OUTPUT=$(abspath $@.tmp))
	mv $@.tmp $@
	$(call stage_time,metal_patch,end)

# ROUTE OF THE CHANGED NETS
# Every other net is held as it was routed.
$(FLOW_RESULTS)/8_2_route.odb: $(FLOW_RESULTS)/8_2_route.hash
	$(call stage_time,metal_route,start)
	rm -f $@
	$(call metal_stage,flow/eco_route.tcl,8_2_route,FTNR_INPUT=$(abspath $(FLOW_RESULTS)/8_1_patch.odb) \
		FTNR_ECO_NETS=$(abspath $(METAL_DIR)/nets.txt) FTNR_OUTPUT=$(abspath $@.tmp))
	mv $@.tmp $@
	$(call stage_time,metal_route,end)

# FINAL DATABASE, NETLIST, SPEF AND TIMING
# The layout is streamed from the results folder of the variant release_1.2,
# whose layout technology finds the LEFs relative to the DEF.
$(FLOW_RESULTS)/8_metal_eco.odb: $(FLOW_RESULTS)/8_metal_eco.hash
	$(call stage_time,metal_finish,start)
	rm -f $@ $(FLOW_RESULTS)/8_metal_eco.gds
	mkdir -p $(METAL_ORFS_RESULTS)
	$(call metal_stage,flow/eco_finish.tcl,8_metal_eco,FTNR_INPUT=$(abspath $(FLOW_RESULTS)/8_2_route.odb) \
		FTNR_OUTPUT=$(abspath $@.tmp) FTNR_DEF=$(abspath $(METAL_ORFS_RESULTS)/6_final.def) \
		FTNR_NETLIST=$(abspath $(FLOW_RESULTS)/8_metal_eco.v) FTNR_SPEF=$(abspath $(FLOW_RESULTS)/8_metal_eco.spef) \
		FTNR_ECO_NETS=$(abspath $(METAL_DIR)/nets.txt))
	$(call metal_stage,flow/report_pilot_paths.tcl,8_pilot_paths_release_1.1,FTNR_INPUT=$(abspath $(FLOW_RESULTS)/7_eco.odb) \
		FTNR_SPEF=$(abspath $(FLOW_RESULTS)/7_eco.spef) FTNR_LABEL=release_1.1)
	$(call metal_stage,flow/report_pilot_paths.tcl,8_pilot_paths_release_1.2,FTNR_INPUT=$(abspath $@.tmp) \
		FTNR_SPEF=$(abspath $(FLOW_RESULTS)/8_metal_eco.spef) FTNR_LABEL=release_1.2)
	mv $@.tmp $@
	$(call stage_time,metal_finish,end)

$(FLOW_RESULTS)/8_metal_eco.gds: $(FLOW_RESULTS)/8_metal_eco.odb
	$(call stage_time,metal_gds,start)
	rm -f $(METAL_ORFS_RESULTS)/6_1_merged.gds
	mkdir -p $(FLOW_DIR)/orfs/logs/asap7/ftnr/release_1.2
	$(ORFS) FLOW_VARIANT=release_1.2 do-klayout_tech do-klayout do-gds-merged
	$(FLOW_PYTHON) flow/routed_picture.py $(METAL_ORFS_RESULTS)/6_1_merged.gds $(FLOW_DIR)/reports/8_metal_eco.png \
		$(FLOW_DIR)/reports/8_1_patch_spares_used.txt
	cp $(METAL_ORFS_RESULTS)/6_1_merged.gds $@
	$(call stage_time,metal_gds,end)

# DRIVE CHECK ON A BAD INPUT
# One spare drives a spare group 100 um away, which the check must stop.
PATCH_DRIVE_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_nldm_*.lib*))
PATCH_DRIVE_RC   = $(shell awk '/set_wire_rc -signal/ {print "--wire-r", $$4, "--wire-c", $$6}' $(FLOW_HOME)/platforms/asap7/setRC.tcl)

.PHONY: patch-drive-bad patch-function-bad

patch-drive-bad: $(FLOW_RESULTS)/8_1_patch.odb
	mkdir -p build/checks
	status=0; python3 flow/check_patch_drive.py --routed $(METAL_DIR)/routed.v --placement $(METAL_DIR)/placement.txt \
		--edits tests/cases/patch_drive_long_net.edits --liberty $(PATCH_DRIVE_LIBS) $(PATCH_DRIVE_RC) \
		--report build/checks/patch_drive_bad.txt > build/checks/patch_drive_bad.log 2>&1 || status=$$?; \
	cat build/checks/patch_drive_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^check_patch_drive: eco_long driven by" build/checks/patch_drive_bad.log; then \
	  echo "patch-drive-bad: the long net is stopped"; \
	else \
	  echo "patch-drive-bad: the check did not stop the long net (exit $$status)"; exit 1; \
	fi

# FUNCTION CHECK ON A BAD INPUT
# The first moved prefilter load of the kept patch goes to another patch net.
patch-function-bad: $(FLOW_RESULTS)/8_1_patch.odb
	mkdir -p build/checks
	kept=$$(sed -n 's/^kept //p' $(FLOW_DIR)/reports/8_1_patch_variants.txt); \
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
		loads = [i for i, l in enumerate(lines) if l.startswith("connect u_prefilter/") and l.split()[3].startswith("eco_")]; \
		first = lines[loads[0]].split(); \
		first[3] = [lines[i].split()[3] for i in loads if lines[i].split()[3] != first[3]][0]; \
		lines[loads[0]] = " ".join(first); \
		open(sys.argv[2], "w").write("\n".join(lines))' $(METAL_DIR)/edits.txt$$kept build/checks/patch_function_bad.edits
	status=0; python3 flow/check_patch_function.py --routed $(METAL_DIR)/routed.v --changed-synth $(METAL_DIR)/changed_synth.v \
		--edits build/checks/patch_function_bad.edits --changes $(METAL_DIR)/changes.json --liberty $(PATCH_DRIVE_LIBS) \
		> build/checks/patch_function_bad.log 2>&1 || status=$$?; \
	cat build/checks/patch_function_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^check_patch_function: u_prefilter/.* differs from the changed design" build/checks/patch_function_bad.log; then \
	  echo "patch-function-bad: the moved load is caught"; \
	else \
	  echo "patch-function-bad: the check did not catch the moved load (exit $$status)"; exit 1; \
	fi
