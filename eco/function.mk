# RELEASE 1.2 FUNCTION
ECO_PATCH  := eco/release_1.2.patch
ECO_DIR    := build/eco
ECO_SRC    := $(ECO_DIR)/src
ECO_STAMP  := $(ECO_SRC)/.patched
ECO_SUMS   := $(ECO_DIR)/inputs.sha256
ECO_CONFIG := signoff/ftnr_eco.toml

.PHONY: eco-src eco-bench eco-test eco-inputs

# The checksum list is rewritten only when a sum changes, so the copy follows
# the content of its inputs and not their dates.
$(ECO_SUMS): eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard rtl/*.sv) $(shell find tb -type f)) $(ECO_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED COPY
# No fuzz is allowed, so a patch that no longer matches the frozen sources
# fails here and leaves no stamp.
$(ECO_STAMP): $(ECO_SUMS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl tb $(ECO_SRC)/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_STAMP)

# SIGN-OFF OF THE PATCHED RTL
eco-bench: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

eco-test: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/eco_test

# RANDOM-START RUNS OF THE PATCHED RTL
ECO_RANDOM := RANDOM_DESIGN=eco/design.json RANDOM_TB=$(ECO_SRC)/tb/ftnr_tb.sv RANDOM_OUT=build/bench-random-eco

.PHONY: eco-bench-random eco-bench-random-bad

eco-bench-random: $(ECO_STAMP)
	$(MAKE) --no-print-directory bench-random $(ECO_RANDOM)

eco-bench-random-bad: $(ECO_STAMP)
	$(MAKE) --no-print-directory bench-random-bad $(ECO_RANDOM)
