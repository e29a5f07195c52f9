# Nihal-FTNR block build
PYTHON ?= python3
M ?= 4
THREADS := 6
SIGNOFF_CONFIG := signoff/ftnr.toml

.PHONY: all cases check-cases model-check bench test ci early own-checks final-checks signoff clean

all: place

# REFERENCE MODEL AND CASES
# The cases are those of release 1.3. Releases 1.1 and 1.2 keep theirs in
# the commit that they are rebuilt from (flow/releases.mk).
CASE_RELEASES := 1.3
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
include tb/random_start.mk
include flow/releases.mk

# Until the routed database exists, CI holds the placed one to them.
own-checks: place
	$(MAKE) --no-print-directory check-macros check-slvt check-scan check-reset-x check-exceptions \
		check-corner-arcs check-spares CHECK_DB=$(PLACED_ODB) ARCS_DB=$(PLACED_ODB)

# The routed ECO database is checked here. Each check is also run on its
# bad inputs, which must fail.
FINAL_ODB ?= $(FLOW_RESULTS)/7_eco.odb
FINAL_CHECKS ?= check-macros check-macros-gds check-slvt check-scan check-reset-x check-clock-tree \
	check-corner-arcs check-exceptions check-spares check-spare-tracks bench-random check-bad-inputs check-bad-inputs-gds \
	check-clock-tree-bad check-floorplan-bad check-corner-arcs-bad check-exceptions-bad check-spares-bad \
	bench-random-bad check-spare-tracks-bad
final-checks:
	@passed=0; failed=0; \
	for check in $(FINAL_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check CHECK_DB=$(FINAL_ODB) ARCS_DB=$(FINAL_ODB) \
	      CHECK_GDS=$(basename $(FINAL_ODB)).gds; then \
	    passed=$$((passed + 1)); else echo "check failed: $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "final checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# HAND-OFF VIEWS
include flow/handoff.mk

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := model-check check-cases test place early check-floorplan own-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "step failed: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Releases 1.1 and 1.2 are rebuilt and signed off from their own commit in
# the background (flow/releases.mk), while release 1.3 is built from these
# sources to its routed ECO database, signed off with its figures recorded,
# and held to the project's own checks. Every step runs even when another
# fails. The clock tree picture and level table of release 1.3 and the ten
# worst setup paths of releases 1.2 and 1.3 come last.
signoff:
	@status=0; \
	mkdir -p $(RELEASE_DIR); \
	$(MAKE) --no-print-directory releases > $(RELEASE_DIR)/releases.log 2>&1 & releases=$$!; \
	$(MAKE) --no-print-directory eco || status=1; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(THREADS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory clock-tree-picture CHECK_DB=$(FINAL_ODB) || status=1; \
	wait $$releases || status=1; \
	cat $(RELEASE_DIR)/releases.log; \
	$(MAKE) --no-print-directory worst-paths WORST_DB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory worst-paths WORST_DB=$(RELEASE_SRC)/build/flow/results/8_metal_eco.odb \
	  WORST_REPORT=build/checks/worst_paths_release_1.2.txt || status=1; \
	test $$status -eq 0

clean:
	rm -rf build/*
