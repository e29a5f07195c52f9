# RELEASES 1.1 AND 1.2
# Both are rebuilt from the commit that signed them off, in a work tree of
# that commit, so every source, script and setting is the signed one byte
# for byte. The copy's make starts without this make's flags and variables. The copy's make signoff builds release 1.1,
# compares it with the release 1.1 layer digest, signs it off, applies the
# release 1.2 metal ECO and signs that off too, all at the thread counts
# that the digests were made at. The commit must be in the clone's history,
# so a shallow clone stops here.
RELEASE_COMMIT  := e29988e6a30616eaa80138609b89ff4993237522
RELEASE_TREE    := b2f07f6beb42f9ac82d315953d7bc63d4ce64820
RELEASE_THREADS := 8
RELEASE_DIR     := build/release_1.2
RELEASE_SRC     := $(RELEASE_DIR)/src
RELEASE_LOG     := $(RELEASE_DIR)/make_signoff.log
RELEASE_DIGEST  := signoff/release_1.2_layers.txt
RELEASE_REPORT  := $(RELEASE_DIR)/release_digest.txt
RELEASE_TOOLS   ?= signoff/release_tools.txt
RELEASE_PYTHON   = $(or $(PYTHON_EXE),python3)

.PHONY: release-src release-tools release-tools-bad releases release-digest release-digest-bad release-record release-record-bad

release-src:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null || \
	  { echo "release-src: FAIL, commit $(RELEASE_COMMIT) is not in this clone's history"; exit 1; }
	@test "$$(git rev-parse $(RELEASE_COMMIT)^{tree})" = $(RELEASE_TREE) || \
	  { echo "release-src: FAIL, the tree of $(RELEASE_COMMIT) is not $(RELEASE_TREE)"; exit 1; }
	git worktree remove --force $(RELEASE_SRC) 2>/dev/null || rm -rf $(RELEASE_SRC)
	git worktree prune
	mkdir -p $(RELEASE_DIR)
	git worktree add --detach $(RELEASE_SRC) $(RELEASE_COMMIT)
	@test "$$(git -C $(RELEASE_SRC) rev-parse HEAD^{tree})" = $(RELEASE_TREE) || \
	  { echo "release-src: FAIL, the release checkout is not tree $(RELEASE_TREE)"; exit 1; }
	mkdir -p $(RELEASE_SRC)/build
	@cmp signoff/ftnr.limits.toml $(RELEASE_SRC)/signoff/ftnr.limits.toml || \
	  { echo "release-src: FAIL, the release copy's locked limits differ from this tree's"; exit 1; }

# The tools and the platform that the digests were made with. A difference
# is printed and fails this step, and the rebuild still runs, so that its
# digests show whether the difference mattered.
release-tools:
	sh scripts/tool_versions.sh > $(RELEASE_DIR)/tools.txt
	grep -v '^#' $(RELEASE_TOOLS) > $(RELEASE_DIR)/tools_committed.txt
	@if diff $(RELEASE_DIR)/tools_committed.txt $(RELEASE_DIR)/tools.txt; then \
	  echo "release-tools: the tools and platform are those of the digests"; \
	else \
	  echo "release-tools: FAIL, the tools or the platform differ from $(RELEASE_TOOLS)"; exit 1; \
	fi

# The copy lies under build/, where the lock folder beside the project is
# not found, so sign-off reports the lock check of these two releases as not
# applicable. Their limits file is compared with this tree's above, and this
# tree's is judged by the lock check of release 1.3.
releases: release-src
	@status=0; \
	$(MAKE) --no-print-directory release-tools || status=1; \
	$(MAKE) --no-print-directory release-tools-bad || status=1; \
	built=0; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES make --no-print-directory -C $(RELEASE_SRC) \
	  signoff THREADS=$(RELEASE_THREADS) > $(RELEASE_LOG) 2>&1 || built=1; \
	grep -E "^(SIGNOFF|final checks|base-digest|layer-digest|check failed|step failed)" $(RELEASE_LOG); \
	test $$built -eq 0 || { status=1; echo "releases: FAIL, make signoff of releases 1.1 and 1.2 failed, see $(RELEASE_LOG)"; tail -40 $(RELEASE_LOG); }; \
	$(MAKE) --no-print-directory release-digest || status=1; \
	$(MAKE) --no-print-directory release-digest-bad || status=1; \
	$(MAKE) --no-print-directory release-record || status=1; \
	$(MAKE) --no-print-directory release-record-bad || status=1; \
	test $$status -eq 0

# The rebuilt release 1.2 GDS against the digest of the released one. A
# layer that differs is listed and the run goes on, as for release 1.1.
release-digest:
	rm -f $(RELEASE_REPORT)
	status=0; \
	timeout 900 $(RELEASE_PYTHON) scripts/layer_digest.py compare $(RELEASE_DIGEST) \
	  $(RELEASE_SRC)/build/flow/results/8_metal_eco.gds ftnr > $(RELEASE_REPORT) || status=$$?; \
	cat $(RELEASE_REPORT); \
	if [ $$status -eq 1 ] && grep -q '^layer-digest: [0-9]* of [0-9]* layers differ' $(RELEASE_REPORT); then \
	  echo "release-digest: the rebuilt release 1.2 differs from its digest in the layers above"; \
	elif [ $$status -ne 0 ]; then \
	  echo "release-digest: FAIL, the comparison did not run (exit $$status)"; exit 1; \
	fi

# Sign-off of the copy records its figures over its own runs/signoff.csv,
# which must then still equal the one committed with the release.
RELEASE_RECORD ?= $(RELEASE_DIR)/signoff_committed.csv
release-record:
	git show $(RELEASE_COMMIT):runs/signoff.csv > $(RELEASE_DIR)/signoff_committed.csv
	@if cmp -s $(RELEASE_RECORD) $(RELEASE_SRC)/runs/signoff.csv; then \
	  echo "release-record: the figures recorded for releases 1.1 and 1.2 equal the committed ones"; \
	else \
	  diff $(RELEASE_RECORD) $(RELEASE_SRC)/runs/signoff.csv; \
	  echo "release-record: FAIL, the recorded figures of releases 1.1 and 1.2 changed"; exit 1; \
	fi

# The committed figures with one value changed must fail the comparison.
release-record-bad:
	mkdir -p build/checks
	git show $(RELEASE_COMMIT):runs/signoff.csv | sed '2s/,[^,]*$$/,1/' > build/checks/release_record_bad.csv
	! $(MAKE) --no-print-directory release-record RELEASE_RECORD=build/checks/release_record_bad.csv \
	  > build/checks/release_record_bad.log 2>&1
	grep "^release-record: FAIL" build/checks/release_record_bad.log

# One hash of the release 1.2 digest is changed in a copy. The comparison
# must name that layer alone and exit 1, so one that finds nothing fails.
RELEASE_BAD_DIGEST = build/checks/release_digest_bad.txt
RELEASE_BAD_REPORT = build/checks/release_digest_bad_report.txt
release-digest-bad:
	mkdir -p build/checks
	sed -e '/^90\/0 /{s/ 0\([0-9a-f]*\)$$/ f\1/;t' -e 's/ [0-9a-f]\([0-9a-f]*\)$$/ 0\1/;}' \
	  $(RELEASE_DIGEST) > $(RELEASE_BAD_DIGEST)
	test "$$(diff $(RELEASE_DIGEST) $(RELEASE_BAD_DIGEST) | grep -c '^> 90/0 ')" -eq 1 || \
	  { echo "release-digest-bad: FAIL, no 90/0 line changed in $(RELEASE_BAD_DIGEST)"; exit 1; }
	status=0; \
	timeout 900 $(RELEASE_PYTHON) scripts/layer_digest.py compare $(RELEASE_BAD_DIGEST) \
	  $(RELEASE_SRC)/build/flow/results/8_metal_eco.gds ftnr > $(RELEASE_BAD_REPORT) || status=$$?; \
	cat $(RELEASE_BAD_REPORT); \
	test $$status -eq 1 || { echo "release-digest-bad: FAIL, exit $$status where 1 was expected"; exit 1; }; \
	awk ' \
	  $$1 ~ /^[0-9]+\/[0-9]+$$/ { layers = layers " " $$1 } \
	  $$1 == "90/0" && $$2 == "differs:" && $$3 == "hash" { hash = 1 } \
	  /^layer-digest: [0-9]* of [0-9]* layers differ/ { summary = 1 } \
	  END { \
	    if (layers == " 90/0" && hash && summary) { print "release-digest-bad: 90/0 hash differs, no other layer"; exit 0 } \
	    print "release-digest-bad: FAIL, layers listed:" (layers == "" ? " none" : layers) ", 90/0 hash " (hash ? "" : "not ") "reported"; exit 1 \
	  }' $(RELEASE_BAD_REPORT)

# The tools list with one version changed must fail the comparison.
release-tools-bad:
	mkdir -p build/checks
	sed 's/^signoff .*/signoff 0.0/' signoff/release_tools.txt > build/checks/release_tools_bad.txt
	! $(MAKE) --no-print-directory release-tools RELEASE_TOOLS=build/checks/release_tools_bad.txt > build/checks/release_tools_bad.log 2>&1
	grep "^< signoff 0.0" build/checks/release_tools_bad.log
	grep "^release-tools: FAIL" build/checks/release_tools_bad.log
