# MASK LIST
# Layers that differ between the release 1.1 GDS and the metal ECO of
# release 1.2. Neither GDS is a prerequisite, so a missing one fails here
# instead of starting the flow.
FLOW_RESULTS  ?= build/flow/results
MASK_BASE     ?= $(FLOW_RESULTS)/7_eco.gds
MASK_ECO      ?= $(FLOW_RESULTS)/8_metal_eco.gds
MASK_REPORT   ?= build/flow/reports/8_mask_list.txt
MASK_PYTHON   ?= $(or $(PYTHON_EXE),python3)
MASK_COMPARE   = timeout 900 $(MASK_PYTHON) scripts/compare_masks.py

.PHONY: mask-list mask-list-bad

mask-list:
	mkdir -p $(dir $(MASK_REPORT))
	rm -f $(MASK_REPORT)
	$(MASK_COMPARE) $(MASK_BASE) $(MASK_ECO) ftnr $(MASK_REPORT)

# One M9 strap of MASK_BASE is moved. The report must show that layer alone,
# with some area, so a comparison that finds nothing does not pass.
MASK_BAD_DIR    ?= build/checks
MASK_BAD_GDS     = $(MASK_BAD_DIR)/mask_list_bad.gds
MASK_BAD_REPORT  = $(MASK_BAD_DIR)/mask_list_bad.txt
mask-list-bad:
	mkdir -p $(MASK_BAD_DIR)
	rm -f $(MASK_BAD_GDS) $(MASK_BAD_REPORT)
	timeout 600 $(MASK_PYTHON) tests/cases/mask_list_bad.py $(MASK_BASE) $(MASK_BAD_GDS) > $(MASK_BAD_DIR)/mask_list_bad.log
	cat $(MASK_BAD_DIR)/mask_list_bad.log
	$(MASK_COMPARE) $(MASK_BASE) $(MASK_BAD_GDS) ftnr $(MASK_BAD_REPORT)
	layer=$$(sed -n 's/^mask fault: \([0-9]*\/[0-9]*\) .*/\1/p' $(MASK_BAD_DIR)/mask_list_bad.log); \
	test -n "$$layer" || { echo "mask-list-bad: FAIL, no moved layer named"; exit 1; }; \
	awk -v layer=$$layer ' \
	  $$NF == "changed" && $$1 == layer { area = $$(NF - 3) } \
	  $$NF == "changed" && $$1 != layer { others = others " " $$1 } \
	  /^changed layers:/ { count = $$3 } \
	  END { \
	    if (area > 0 && others == "" && count == 1) { print "mask-list-bad: " layer " changed by " area " um2, no other layer"; exit 0 } \
	    print "mask-list-bad: FAIL, " layer " area " (area == "" ? "none" : area) ", other layers:" (others == "" ? " none" : others) ", changed layers " count; exit 1 \
	  }' $(MASK_BAD_REPORT)

# BASE DIGEST
# The release 1.1 GDS is not kept, so a rebuilt base is held to a digest of
# its layers: merged polygon count, area and a hash of the polygons. Labels
# are not in the digest. A layer that differs is listed and the build goes
# on, so only a comparison that cannot run fails here. Exit 1 counts as a
# difference only with the summary line, because Python also exits 1 when
# the script does not start.
FLOW_DIR           ?= build/flow
BASE_DIGEST        ?= signoff/release_1.1_layers.txt
BASE_DIGEST_REPORT ?= $(FLOW_DIR)/reports/base_digest.txt
LAYER_DIGEST        = timeout 900 $(MASK_PYTHON) scripts/layer_digest.py
DIGEST_SUMMARY     := ^layer-digest: [0-9]* of [0-9]* layers differ

.PHONY: base-digest base-digest-bad

base-digest:
	mkdir -p $(dir $(BASE_DIGEST_REPORT))
	rm -f $(BASE_DIGEST_REPORT)
	status=0; \
	$(LAYER_DIGEST) compare $(BASE_DIGEST) $(MASK_BASE) ftnr > $(BASE_DIGEST_REPORT) || status=$$?; \
	cat $(BASE_DIGEST_REPORT); \
	if [ $$status -eq 1 ] && grep -q '$(DIGEST_SUMMARY)' $(BASE_DIGEST_REPORT); then \
	  echo "base-digest: the rebuilt base $(MASK_BASE) differs from the release 1.1 digest in the layers above"; \
	elif [ $$status -ne 0 ]; then \
	  echo "base-digest: FAIL, the comparison did not run (exit $$status)"; exit 1; \
	fi

# The M9 (90/0) hash is changed in a copy of the digest. The comparison
# must name that layer alone and exit 1, so one that finds nothing fails.
BASE_DIGEST_BAD        = $(MASK_BAD_DIR)/base_digest_bad.txt
BASE_DIGEST_BAD_REPORT = $(MASK_BAD_DIR)/base_digest_bad_report.txt
base-digest-bad:
	mkdir -p $(MASK_BAD_DIR)
	rm -f $(BASE_DIGEST_BAD) $(BASE_DIGEST_BAD_REPORT)
	sed -e '/^90\/0 /{s/ 0\([0-9a-f]*\)$$/ f\1/;t' -e 's/ [0-9a-f]\([0-9a-f]*\)$$/ 0\1/;}' \
	  $(BASE_DIGEST) > $(BASE_DIGEST_BAD)
	test "$$(diff $(BASE_DIGEST) $(BASE_DIGEST_BAD) | grep -c '^> 90/0 ')" -eq 1 || \
	  { echo "base-digest-bad: FAIL, no 90/0 line changed in $(BASE_DIGEST_BAD)"; exit 1; }
	status=0; \
	$(LAYER_DIGEST) compare $(BASE_DIGEST_BAD) $(MASK_BASE) ftnr > $(BASE_DIGEST_BAD_REPORT) || status=$$?; \
	cat $(BASE_DIGEST_BAD_REPORT); \
	test $$status -eq 1 || { echo "base-digest-bad: FAIL, exit $$status where 1 was expected"; exit 1; }; \
	awk ' \
	  $$1 ~ /^[0-9]+\/[0-9]+$$/ { layers = layers " " $$1 } \
	  $$1 == "90/0" && $$2 == "differs:" && $$3 == "hash" { hash = 1 } \
	  /$(DIGEST_SUMMARY)/ { summary = 1 } \
	  END { \
	    if (layers == " 90/0" && hash && summary) { print "base-digest-bad: 90/0 hash differs, no other layer"; exit 0 } \
	    print "base-digest-bad: FAIL, layers listed:" (layers == "" ? " none" : layers) ", 90/0 hash " (hash ? "" : "not ") "reported"; exit 1 \
	  }' $(BASE_DIGEST_BAD_REPORT)
