# Nihal-FTNR block build
PYTHON ?= python3
M ?= 4
THREADS ?= 8
SIGNOFF_CONFIG := signoff/ftnr.toml

.PHONY: all cases check-cases model-check bench test ci early own-checks final-checks eco-final-checks signoff clean

all: place

# REFERENCE MODEL AND CASES
# Release 1.1 writes tests/cases, each later release its own release_N folder.
CASE_RELEASES := 1.1 1.2
CASE_TARGETS  := $(addprefix cases-,$(CASE_RELEASES))

.PHONY: $(CASE_TARGETS)

cases: $(CASE_TARGETS)

$(CASE_TARGETS): cases-%:
	$(PYTHON) model/gen_cases.py --release $*

# The committed cases must be what the generator gives now.
check-cases: cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

model-check:
	$(PYTHON) model/check_model.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/test

# FLOW
include flow/flow.mk

# PROJECT'S OWN CHECKS
include scripts/checks.mk
include scripts/exceptions.mk
include scripts/spares.mk
include scripts/clock_tree.mk
include scripts/masks.mk
include tb/random_start.mk
include eco/function.mk
include flow/metal_eco.mk

# Until the routed database exists, CI holds the placed one to them.
own-checks: place
	$(MAKE) --no-print-directory check-macros check-slvt check-scan check-reset-x check-exceptions \
		check-corner-arcs check-spares CHECK_DB=$(PLACED_ODB) ARCS_DB=$(PLACED_ODB)

# The routed ECO database of release 1.1 is checked here, and the metal
# ECO of release 1.2 by eco-final-checks. Each check is also run on its bad
# inputs, which must fail.
FINAL_ODB ?= $(FLOW_RESULTS)/7_eco.odb
FINAL_CHECKS ?= check-macros check-macros-gds check-slvt check-scan check-reset-x check-clock-tree \
	check-corner-arcs check-exceptions check-spares bench-random check-bad-inputs check-bad-inputs-gds \
	check-clock-tree-bad check-floorplan-bad check-corner-arcs-bad check-exceptions-bad check-spares-bad \
	bench-random-bad
FINAL_VARS ?=
final-checks:
	@passed=0; failed=0; \
	for check in $(FINAL_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check CHECK_DB=$(FINAL_ODB) ARCS_DB=$(FINAL_ODB) \
	      CHECK_GDS=$(basename $(FINAL_ODB)).gds $(FINAL_VARS); then \
	    passed=$$((passed + 1)); else echo "check failed: $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "final checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release 1.2 runs the same checks on its own RTL and cases, with the spares
# that the ECO used and the gates that it swept.
METAL_ODB := $(FLOW_RESULTS)/8_metal_eco.odb
METAL_CHECKS := $(subst bench-random,eco-bench-random,$(FINAL_CHECKS))
eco-final-checks:
	@$(MAKE) --no-print-directory final-checks FINAL_ODB=$(METAL_ODB) FINAL_CHECKS="$(METAL_CHECKS)" \
		FINAL_VARS="SPARES_USED=build/flow/reports/8_1_patch_spares_used.txt SPARES_SWEPT=build/flow/reports/8_1_patch_dead_gates.txt"

# HAND-OFF VIEWS
include flow/handoff.mk

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := model-check check-cases test eco-bench place early check-floorplan own-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "step failed: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Rebuilds every stage whose inputs changed, to the release 1.1 GDS, and
# runs the sign-off command on it, which records its figures, and the
# project's own checks. The release 1.2 metal ECO is built on that database
# meanwhile and is then signed off and checked the same way. Every step runs
# even when another fails. The rebuilt release 1.1 layout is compared with
# the digest of the released one first, and a difference is printed without
# stopping the run. The clock tree picture and level table of release 1.1
# come last.
signoff: eco
	@status=0; \
	$(MAKE) --no-print-directory base-digest || status=1; \
	$(MAKE) --no-print-directory metal-eco > $(FLOW_DIR)/metal_eco.log 2>&1 & metal=$$!; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(THREADS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory base-digest-bad || status=1; \
	wait $$metal || { status=1; tail -40 $(FLOW_DIR)/metal_eco.log; }; \
	$(MAKE) --no-print-directory patch-drive-bad || status=1; \
	$(MAKE) --no-print-directory patch-function-bad || status=1; \
	signoff run $(ECO_CONFIG) --record -j $(THREADS) --out build/signoff/release_1.2 || status=1; \
	$(MAKE) --no-print-directory eco-final-checks || status=1; \
	$(MAKE) --no-print-directory mask-list || status=1; \
	$(MAKE) --no-print-directory mask-list-bad || status=1; \
	$(MAKE) --no-print-directory clock-tree-picture CHECK_DB=$(FINAL_ODB) || status=1; \
	test $$status -eq 0

clean:
	rm -rf build/*
