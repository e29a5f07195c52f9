# HAND-OFF VIEWS
# Every view is built from the signed-off database into HANDOFF_DIR. The
# inputs are named by absolute path, so that a missing one stops the
# hand-off instead of starting the flow's own rule for it.
HANDOFF_STAGE   ?= 7_eco
HANDOFF_DB      ?= build/flow/results/$(HANDOFF_STAGE).odb
HANDOFF_SPEF    ?= build/flow/results/$(HANDOFF_STAGE).spef
HANDOFF_GDS     ?= build/flow/results/$(HANDOFF_STAGE).gds
HANDOFF_DIR     ?= build/handoff
HANDOFF_RST     ?= doc/integration_tables.rst
HANDOFF_THREADS ?= 3

HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_ODB      = $(abspath $(HANDOFF_DB))
HANDOFF_PARA     = $(abspath $(HANDOFF_SPEF))
HANDOFF_LAYOUT   = $(abspath $(HANDOFF_GDS))
HANDOFF_SDC      = $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
HANDOFF_PYTHON   = $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD = timeout 1800 openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_STA      = timeout 600 sta -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# Layers that the abstract must obstruct over the whole core
HANDOFF_OBS_LAYERS = M1 M2 M3 M4 M5 M6 M7

# Ports whose model arcs are compared with the flat timing: one bit of every
# bus and every single-bit port but the clocks and scan_en, which the
# functional mode holds at 0. The scan ports are timed for hold alone in
# that mode. Bit 0 of ahb_htrans is not read.
HANDOFF_CHECK_INPUTS  = smp_valid smp_sof smp_i[0] smp_q[0] rst_n ahb_hsel ahb_haddr[0] ahb_htrans[1] ahb_hwrite \
	ahb_hsize[0] ahb_hwdata[0] ahb_hready hrst_n scan_in[0]
HANDOFF_CHECK_OUTPUTS = llr_valid llr_sof llr_i[0] llr_q[0] ahb_hreadyout ahb_hresp ahb_hrdata[0] scan_out[0]
HANDOFF_HOLD_ONLY     = scan_in[0] scan_out[0]
HANDOFF_CLOCK_PORTS   = clk hclk
HANDOFF_TOLERANCE     = 1.0

# Arcs compared between the models written with and without the derates
HANDOFF_DERATE_ARCS = llr_i[0] rising_edge smp_i[0] setup_rising smp_i[0] hold_rising

# Derates that the chip applies to the block's instances, as given in the
# integration notes: late and early cell delay derates on the models' arcs,
# then a setup and a hold uncertainty in ps at each clock pin.
HANDOFF_CHIP_DERATES_ss = 1.07 0.90
HANDOFF_CHIP_MARGINS_ss = clk 50 30 hclk 45 20
HANDOFF_CHIP_DERATES_ff = 1.07 0.90
HANDOFF_CHIP_MARGINS_ff = clk 30 20 hclk 25 12

# Sign-off run of the same database, read only
HANDOFF_SIGNOFF ?= build/signoff/full

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,ftnr.gds gds_macros.txt ftnr.lef ftnr.v ftnr_physical.v \
	ftnr_ss.lib ftnr_tt.lib ftnr_ff.lib ftnr.spef $(HANDOFF_SDC_VIEWS) pins.csv macros.csv \
	liberty_check.txt sdc_check.txt)

.PHONY: handoff handoff-check handoff-sdc-check handoff-inputs handoff-bad-inputs handoff-bad-sdc
.PRECIOUS: $(HANDOFF_WORK)/flat_%_model.txt $(HANDOFF_WORK)/flat_%_signoff.txt $(HANDOFF_WORK)/derates_%.txt \
	$(HANDOFF_WORK)/liberty_%.txt $(HANDOFF_WORK)/sdc_%_signoff_slacks.txt $(HANDOFF_WORK)/sdc_%_signoff_read.sdc \
	$(HANDOFF_WORK)/sdc_%_check.txt

handoff: handoff-inputs $(HANDOFF_DIR)/README.txt
	$(MAKE) --no-print-directory handoff-pins
	$(MAKE) --no-print-directory handoff-pins-bad
handoff-check: handoff-inputs $(HANDOFF_DIR)/liberty_check.txt

handoff-inputs:
	@for file in $(HANDOFF_ODB) $(HANDOFF_PARA) $(HANDOFF_LAYOUT); do \
	  test -f $$file || { echo "handoff: FAIL missing $$file"; exit 1; }; \
	done

# Runs one Tcl script in the platform's environment, with the work folder of
# the hand-off as the platform's own.
# $(1) script, $(2) log name, $(3) further variables
HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(HANDOFF_WORK))/orfs \
	NUM_CORES=$(HANDOFF_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	M=$(M)
define handoff_stage
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3)
endef

# PIN ORDER AND MACRO PLACEMENT
# The same run writes the tables of the integration notes.
$(HANDOFF_DIR)/pins.csv $(HANDOFF_DIR)/macros.csv $(HANDOFF_RST) &: $(HANDOFF_ODB) scripts/handoff_tables.tcl
	mkdir -p $(HANDOFF_WORK)
	FTNR_DB=$(HANDOFF_ODB) FTNR_PINS=$(HANDOFF_DIR)/pins.csv.tmp FTNR_MACROS=$(HANDOFF_DIR)/macros.csv.tmp \
		FTNR_RST=$(HANDOFF_RST).tmp $(HANDOFF_OPENROAD) scripts/handoff_tables.tcl > $(HANDOFF_WORK)/tables.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/tables.log; exit 1; }
	mv $(HANDOFF_DIR)/pins.csv.tmp $(HANDOFF_DIR)/pins.csv
	mv $(HANDOFF_DIR)/macros.csv.tmp $(HANDOFF_DIR)/macros.csv
	mv $(HANDOFF_RST).tmp $(HANDOFF_RST)

# LAYOUT
$(HANDOFF_DIR)/ftnr.gds $(HANDOFF_DIR)/gds_macros.txt &: $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/macros.csv flow/handoff/check_gds.py
	$(HANDOFF_PYTHON) flow/handoff/check_gds.py $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/macros.csv $(HANDOFF_DIR)/gds_macros.txt.tmp
	cp $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/ftnr.gds.tmp
	mv $(HANDOFF_DIR)/ftnr.gds.tmp $(HANDOFF_DIR)/ftnr.gds
	mv $(HANDOFF_DIR)/gds_macros.txt.tmp $(HANDOFF_DIR)/gds_macros.txt

# ABSTRACT AND NETLISTS
$(HANDOFF_DIR)/ftnr.lef $(HANDOFF_DIR)/ftnr.v $(HANDOFF_DIR)/ftnr_physical.v $(HANDOFF_WORK)/views.txt &: \
		$(HANDOFF_ODB) flow/handoff/views.tcl
	mkdir -p $(HANDOFF_WORK)
	FTNR_INPUT=$(HANDOFF_ODB) FTNR_SUPPLY_LAYER=$(FTNR_PIN_LAYER) FTNR_LEF=$(HANDOFF_DIR)/ftnr.lef.tmp \
		FTNR_NETLIST=$(HANDOFF_DIR)/ftnr.v.tmp FTNR_PHYSICAL_NETLIST=$(HANDOFF_DIR)/ftnr_physical.v.tmp \
		FTNR_SUMMARY=$(HANDOFF_WORK)/views.txt.tmp $(HANDOFF_OPENROAD) flow/handoff/views.tcl \
		> $(HANDOFF_WORK)/views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	for file in ftnr.lef ftnr.v ftnr_physical.v work/views.txt; do mv $(HANDOFF_DIR)/$$file.tmp $(HANDOFF_DIR)/$$file; done

$(HANDOFF_WORK)/lef.txt: $(HANDOFF_DIR)/ftnr.lef $(HANDOFF_DIR)/pins.csv $(HANDOFF_WORK)/views.txt flow/handoff/check_lef.py
	$(HANDOFF_PYTHON) flow/handoff/check_lef.py $(HANDOFF_DIR)/ftnr.lef $(HANDOFF_DIR)/pins.csv \
		$(HANDOFF_WORK)/views.txt $(FTNR_PIN_LAYER) $@.tmp $(HANDOFF_OBS_LAYERS)
	mv $@.tmp $@

# PARASITICS
$(HANDOFF_DIR)/ftnr.spef: $(HANDOFF_PARA)
	head -20 $< | grep -q '^\*DESIGN "ftnr"' || { echo "handoff-spef: FAIL $< is not the SPEF of ftnr"; exit 1; }
	cp $< $@.tmp
	mv $@.tmp $@

# CONSTRAINTS
# Each mode's SDC is read on the database at each sign-off corner with the
# sign-off run's parasitics, and written again with every object and value
# resolved, the port budgets' reference arrivals included. The same session
# gives the port slacks of the sign-off SDC and the constraints as the timer
# holds them.
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = ss ff
HANDOFF_SDC_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),ftnr_$(mode)_$(corner).sdc))
HANDOFF_SIGNOFF_CORNER_ss = SS
HANDOFF_SIGNOFF_CORNER_ff = FF
HANDOFF_SDC_TOLERANCE = 0.01
space := $(subst ,, )
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain),$(space)with uncommitted changes)
handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_DIR)/ftnr_%.sdc $(HANDOFF_WORK)/sdc_%_signoff_slacks.txt $(HANDOFF_WORK)/sdc_%_signoff_read.sdc: \
		$(HANDOFF_ODB) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl flow/handoff/resolve_sdc.tcl flow/handoff/session.tcl \
		flow/handoff/load_signoff.tcl
	$(call handoff_stage,flow/handoff/resolve_sdc.tcl,resolve_sdc_$*,CORNER=$(HANDOFF_LIBRARIES_$(call handoff_corner,$*)) \
		FTNR_INPUT=$(HANDOFF_ODB) FTNR_SIGNOFF_LIBERTY=$(abspath $(HANDOFF_SIGNOFF))/liberty \
		FTNR_INPUT_SPEF=$(abspath $(HANDOFF_SIGNOFF))/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(call handoff_corner,$*)).spef \
		FTNR_SDC=$(abspath constraints/ftnr_$(call handoff_mode,$*).sdc) FTNR_MODE=$(call handoff_mode,$*) \
		FTNR_CORNER_NAME=$(HANDOFF_SIGNOFF_CORNER_$(call handoff_corner,$*)) FTNR_COMMIT="$(HANDOFF_COMMIT)" \
		FTNR_RESOLVED=$(abspath $(HANDOFF_DIR)/ftnr_$*.sdc.tmp) \
		FTNR_SLACKS=$(abspath $(HANDOFF_WORK)/sdc_$*_signoff_slacks.txt) \
		FTNR_CANONICAL=$(abspath $(HANDOFF_WORK)/sdc_$*_signoff_read.sdc))
	mv $(HANDOFF_DIR)/ftnr_$*.sdc.tmp $(HANDOFF_DIR)/ftnr_$*.sdc

# HAND-OFF SDC ON ITS OWN
# The resolved SDC is read in a mount namespace of its own, in which an
# empty file system hides /opt/signoff, and must give the sign-off run's port
# slacks. Only root can make the namespace.
# $(1) mode and corner, $(2) SDC, $(3) name of the outputs
handoff_sdc_check = ( \
	! grep -nE '(^|[[:space:];[])source[[:space:]]|/opt' $(2) || { echo "handoff-sdc: FAIL $(2) sources a file or names /opt"; exit 1; }; \
	test "$$(id -u)" = 0 || { echo "handoff-sdc: FAIL a private mount namespace needs root"; exit 1; }; \
	mkdir -p $(HANDOFF_WORK); \
	unshare --mount --propagation private sh -c 'mount -t tmpfs none /opt/signoff && exec "$$0" "$$@"' \
		$(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/handoff/check_sdc.tcl) RUN_LOG_NAME_STEM=$(3) \
		CORNER=$(HANDOFF_LIBRARIES_$(call handoff_corner,$(1))) FTNR_INPUT=$(HANDOFF_ODB) \
		FTNR_SIGNOFF_LIBERTY=$(abspath $(HANDOFF_SIGNOFF))/liberty \
		FTNR_INPUT_SPEF=$(abspath $(HANDOFF_SIGNOFF))/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(call handoff_corner,$(1))).spef \
		FTNR_SDC=$(abspath $(2)) FTNR_SDC_LOG=$(abspath $(HANDOFF_WORK)/$(3)_read.log) FTNR_HIDDEN=/opt/signoff/sdc.tcl \
		FTNR_SLACKS=$(abspath $(HANDOFF_WORK)/$(3)_slacks.txt) FTNR_CANONICAL=$(abspath $(HANDOFF_WORK)/$(3)_read.sdc) \
		> $(HANDOFF_WORK)/$(3).log 2>&1 || { grep -h "handoff-sdc\|Error" $(HANDOFF_WORK)/$(3).log; exit 1; }; \
	$(HANDOFF_PYTHON) flow/handoff/compare_sdc.py $(2) $(HANDOFF_WORK)/sdc_$(1)_signoff_slacks.txt \
		$(HANDOFF_WORK)/$(3)_slacks.txt $(HANDOFF_WORK)/sdc_$(1)_signoff_read.sdc $(HANDOFF_WORK)/$(3)_read.sdc \
		$(HANDOFF_SIGNOFF)/timing/$(call handoff_mode,$(1))/$(HANDOFF_SIGNOFF_CORNER_$(call handoff_corner,$(1)))/sta.tsv \
		$(HANDOFF_SDC_TOLERANCE) $(HANDOFF_WORK)/$(3).txt )

$(HANDOFF_WORK)/sdc_%_check.txt: $(HANDOFF_DIR)/ftnr_%.sdc $(HANDOFF_WORK)/sdc_%_signoff_slacks.txt \
		flow/handoff/check_sdc.tcl flow/handoff/session.tcl flow/handoff/read_constraints.tcl flow/handoff/compare_sdc.py \
		flow/handoff/load_signoff.tcl
	$(call handoff_sdc_check,$*,$(HANDOFF_DIR)/ftnr_$*.sdc,sdc_$*_check)

$(HANDOFF_DIR)/sdc_check.txt: $(foreach view,$(HANDOFF_SDC_VIEWS),$(HANDOFF_WORK)/sdc_$(view:ftnr_%.sdc=%)_check.txt)
	{ echo "Hand-off SDCs read without /opt/signoff on $(HANDOFF_DB) with the parasitics of $(HANDOFF_SIGNOFF)"; \
	  echo "Written by flow/handoff/compare_sdc.py; the slacks by flow/handoff/resolve_sdc.tcl and check_sdc.tcl."; \
	  echo; for file in $^; do cat $$file; echo; done; } > $@.tmp
	mv $@.tmp $@

handoff-sdc-check: handoff-inputs $(HANDOFF_DIR)/sdc_check.txt

# TIMING MODELS
# One session per corner, with only that corner's libraries loaded, because
# the fast view takes the slow clock-to-output when several are.
HANDOFF_LIBRARIES_ss = WC
HANDOFF_LIBRARIES_tt = TC
HANDOFF_LIBRARIES_ff = BC
HANDOFF_CHECK_PORTS = FTNR_CHECK_INPUTS="$(HANDOFF_CHECK_INPUTS)" FTNR_CHECK_OUTPUTS="$(HANDOFF_CHECK_OUTPUTS)"

$(HANDOFF_DIR)/ftnr_%.lib $(HANDOFF_WORK)/flat_%_model.txt $(HANDOFF_WORK)/derates_%.txt: $(HANDOFF_ODB) $(HANDOFF_PARA) \
		flow/handoff/timing_model.tcl flow/handoff/port_figures.tcl flow/load.tcl $(HANDOFF_SDC)
	rm -f $(HANDOFF_DIR)/ftnr_$*.lib
	$(call handoff_stage,flow/handoff/timing_model.tcl,timing_model_$*,CORNER=$(HANDOFF_LIBRARIES_$*) \
		FTNR_INPUT=$(HANDOFF_ODB) FTNR_INPUT_SPEF=$(HANDOFF_PARA) FTNR_SDC=$(abspath constraints/ftnr_func.sdc) \
		FTNR_LIBRARY=ftnr_$* FTNR_LIB=$(abspath $(HANDOFF_DIR)/ftnr_$*.lib.tmp) \
		FTNR_NOMINAL_LIB=$(abspath $(HANDOFF_WORK)/ftnr_$*_without_derates.lib) \
		FTNR_DERATE_ARCS="$(HANDOFF_DERATE_ARCS)" FTNR_DERATE_REPORT=$(abspath $(HANDOFF_WORK)/derates_$*.txt) \
		FTNR_FIGURES=$(abspath $(HANDOFF_WORK)/flat_$*_model.txt) $(HANDOFF_CHECK_PORTS))
	grep -q identical $(HANDOFF_WORK)/derates_$*.txt
	mv $(HANDOFF_DIR)/ftnr_$*.lib.tmp $(HANDOFF_DIR)/ftnr_$*.lib

# LIBERTY MODELS AGAINST FLAT TIMING
# The flat sign-off figures come from a session of their own, which reads
# the sign-off constraints with the clock ports' driving cells left out.
$(HANDOFF_WORK)/flat_%_signoff.txt: $(HANDOFF_ODB) $(HANDOFF_PARA) $(HANDOFF_SDC) \
		flow/handoff/flat_timing.tcl flow/handoff/port_figures.tcl flow/handoff/read_constraints.tcl flow/load.tcl
	$(call handoff_stage,flow/handoff/flat_timing.tcl,flat_timing_$*,CORNER=$(HANDOFF_LIBRARIES_$*) \
		FTNR_INPUT=$(HANDOFF_ODB) FTNR_INPUT_SPEF=$(HANDOFF_PARA) FTNR_SDC=$(abspath constraints/ftnr_func.sdc) \
		FTNR_SDC_LOG=$(abspath $(HANDOFF_WORK)/sdc_func_$*.log) FTNR_CLOCK_PORTS="$(HANDOFF_CLOCK_PORTS)" \
		FTNR_FIGURES=$(abspath $@.tmp) $(HANDOFF_CHECK_PORTS))
	mv $@.tmp $@

# $(1) corner, $(2) Liberty view, $(3) report
handoff_liberty_check = FTNR_CORNER=$(1) FTNR_LIB=$(2) FTNR_REPORT=$(3) FTNR_WORK=$(HANDOFF_WORK) \
	FTNR_TOLERANCE=$(HANDOFF_TOLERANCE) FTNR_MODEL_FIGURES=$(HANDOFF_WORK)/flat_$(1)_model.txt \
	FTNR_SIGNOFF_FIGURES=$(HANDOFF_WORK)/flat_$(1)_signoff.txt FTNR_HOLD_ONLY="$(HANDOFF_HOLD_ONLY)" \
	FTNR_CHIP_DERATES="$(HANDOFF_CHIP_DERATES_$(1))" FTNR_CHIP_MARGINS="$(HANDOFF_CHIP_MARGINS_$(1))" \
	$(HANDOFF_STA) flow/handoff/liberty_check.tcl

$(HANDOFF_WORK)/liberty_%.txt: $(HANDOFF_DIR)/ftnr_%.lib $(HANDOFF_WORK)/flat_%_model.txt \
		$(HANDOFF_WORK)/flat_%_signoff.txt flow/handoff/liberty_check.tcl
	$(call handoff_liberty_check,$*,$(HANDOFF_DIR)/ftnr_$*.lib,$@.tmp) > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/liberty_$*.log; exit 1; }
	mv $@.tmp $@

$(HANDOFF_DIR)/liberty_check.txt: $(HANDOFF_WORK)/liberty_ss.txt $(HANDOFF_WORK)/liberty_ff.txt \
		$(HANDOFF_WORK)/derates_ss.txt $(HANDOFF_WORK)/derates_ff.txt
	{ echo "Liberty models against the flat timing of $(HANDOFF_DB) with $(HANDOFF_SPEF)"; \
	  echo "Written by flow/handoff/liberty_check.tcl; the flat figures by flow/handoff/flat_timing.tcl."; \
	  echo; for corner in ss ff; do echo "Models written at $$corner with and without the sign-off derates:"; \
	  cat $(HANDOFF_WORK)/derates_$$corner.txt; echo; done; \
	  cat $(HANDOFF_WORK)/liberty_ss.txt $(HANDOFF_WORK)/liberty_ff.txt; } > $@.tmp
	mv $@.tmp $@

# CONTENTS
$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/lef.txt $(HANDOFF_WORK)/views.txt \
		flow/handoff/readme.py
	$(HANDOFF_PYTHON) flow/handoff/readme.py $(HANDOFF_DIR) $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_GDS) > $@.tmp
	mv $@.tmp $@
	cat $@

# BAD INPUTS
# Each check of the hand-off must fail on a bad input with its own FAIL line:
# the TT view judged against the SS timing, the SS view with its tightest arc
# 5 ps optimistic, an abstract without its M3 obstruction, a withdrawn macro
# listed as placed, and hand-off SDCs that source a file, that have one port
# delay 5 ps off, and that constrain a port that the block does not have.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
# $(1) command, $(2) check, $(3) log name
define handoff_expect_failure
	! { $(1); } > $(HANDOFF_BAD)/$(3).log 2>&1
	grep "^handoff-$(2): FAIL" $(HANDOFF_BAD)/$(3).log
endef

handoff-bad-inputs: $(HANDOFF_DIR)/README.txt
	mkdir -p $(HANDOFF_BAD)
	$(call handoff_expect_failure,$(call handoff_liberty_check,ss,$(HANDOFF_DIR)/ftnr_tt.lib,$(HANDOFF_BAD)/liberty.txt),liberty,liberty)
	$(HANDOFF_PYTHON) tests/cases/liberty_optimistic_arc.py $(HANDOFF_DIR)/ftnr_ss.lib $(HANDOFF_WORK)/liberty_ss.txt \
		$(HANDOFF_BAD)/ftnr_ss_optimistic.lib
	$(call handoff_expect_failure,$(call handoff_liberty_check,ss,$(HANDOFF_BAD)/ftnr_ss_optimistic.lib,$(HANDOFF_BAD)/optimistic.txt),liberty,optimistic)
	awk '/^ *OBS/ { inside = 1 } inside && /LAYER/ { skip = ($$2 == "M3") } !skip' $(HANDOFF_DIR)/ftnr.lef \
		> $(HANDOFF_BAD)/no_m3.lef
	$(call handoff_expect_failure,$(HANDOFF_PYTHON) flow/handoff/check_lef.py $(HANDOFF_BAD)/no_m3.lef \
		$(HANDOFF_DIR)/pins.csv $(HANDOFF_WORK)/views.txt $(FTNR_PIN_LAYER) $(HANDOFF_BAD)/lef.txt $(HANDOFF_OBS_LAYERS),lef,lef)
	{ cat $(HANDOFF_DIR)/macros.csv; echo "u_win4_i/u_macro,fakeram_256x128,0,0,R0"; } > $(HANDOFF_BAD)/withdrawn.csv
	$(call handoff_expect_failure,$(HANDOFF_PYTHON) flow/handoff/check_gds.py $(HANDOFF_LAYOUT) \
		$(HANDOFF_BAD)/withdrawn.csv $(HANDOFF_BAD)/gds.txt,gds,gds)
	$(MAKE) --no-print-directory handoff-bad-sdc

handoff-bad-sdc: $(HANDOFF_WORK)/sdc_func_ss_check.txt $(HANDOFF_WORK)/sdc_shift_ss_check.txt
	mkdir -p $(HANDOFF_BAD)
	{ cat $(HANDOFF_DIR)/ftnr_func_ss.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(HANDOFF_BAD)/ftnr_func_ss_sourced.sdc
	$(call handoff_expect_failure,$(call handoff_sdc_check,func_ss,$(HANDOFF_BAD)/ftnr_func_ss_sourced.sdc,bad_sdc_sourced),sdc,sdc_sourced)
	$(HANDOFF_PYTHON) tests/cases/sdc_port_delay_moved.py $(HANDOFF_DIR)/ftnr_func_ss.sdc $(HANDOFF_BAD)/ftnr_func_ss_moved.sdc
	$(call handoff_expect_failure,$(call handoff_sdc_check,func_ss,$(HANDOFF_BAD)/ftnr_func_ss_moved.sdc,bad_sdc_moved),sdc,sdc_moved)
	{ cat $(HANDOFF_DIR)/ftnr_shift_ss.sdc; echo 'set_false_path -to [get_ports scan_spare]'; } > $(HANDOFF_BAD)/ftnr_shift_ss_unmatched.sdc
	$(call handoff_expect_failure,$(call handoff_sdc_check,shift_ss,$(HANDOFF_BAD)/ftnr_shift_ss_unmatched.sdc,bad_sdc_unmatched),sdc,sdc_unmatched)
	@echo "handoff-bad-inputs: every check failed on its bad input"

# PIN FREEZE
# A base-layer respin must drop into the chip unchanged, so the outline, the
# pin shapes, the pin order and the macro placement are compared with those
# of release 1.1. The views are read as they stand and never rebuilt here,
# so that a released folder is checked as it was delivered.
HANDOFF_PINS_REFERENCE = signoff/release_1.1_pins.txt
HANDOFF_PINS_BAD       = build/checks/handoff_pin_moved
HANDOFF_PINS_MOVED     = ahb_hwrite
HANDOFF_PINS_TRACK     = 0.048 # M4 and M5 track pitch in um

.PHONY: handoff-pins handoff-pins-bad

handoff-pins:
	$(HANDOFF_PYTHON) scripts/compare_handoff_pins.py $(HANDOFF_DIR) $(HANDOFF_PINS_REFERENCE)

# One pin shape of the hand-off moved by one track, every other line kept.
# The comparison must find a difference (exit 1, not 2) and name the pin.
handoff-pins-bad:
	rm -rf $(HANDOFF_PINS_BAD)
	$(HANDOFF_PYTHON) tests/cases/handoff_pin_moved.py $(HANDOFF_DIR) $(HANDOFF_PINS_BAD) $(HANDOFF_PINS_MOVED) \
		$(HANDOFF_PINS_TRACK)
	status=0; \
	$(HANDOFF_PYTHON) scripts/compare_handoff_pins.py $(HANDOFF_PINS_BAD) $(HANDOFF_PINS_REFERENCE) \
		> $(HANDOFF_PINS_BAD)/compare.txt || status=$$?; \
	cat $(HANDOFF_PINS_BAD)/compare.txt; \
	test $$status -eq 1 || { echo "handoff-pins-bad: FAIL exit $$status where 1 was expected"; exit 1; }; \
	grep -qF "pin $(HANDOFF_PINS_MOVED) " $(HANDOFF_PINS_BAD)/compare.txt \
		|| { echo "handoff-pins-bad: FAIL $(HANDOFF_PINS_MOVED) is not named"; exit 1; }
	@echo "handoff-pins-bad: the moved pin $(HANDOFF_PINS_MOVED) failed the comparison"
