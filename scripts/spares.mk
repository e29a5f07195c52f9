# SPARE CELLS
# The spares of CHECK_DB are held to the group mix and to the table that
# placement wrote in the same build.
FLOW_RESULTS  ?= build/flow/results
CHECKS_DIR    ?= build/checks
CHECK_DB      ?= $(FLOW_RESULTS)/6_final.odb
SPARE_MIX     ?= flow/spare_mix.txt
SPARE_TABLE   ?= build/flow/reports/3_place_spares.txt
SPARE_REPORT   = $(CHECKS_DIR)/spares_$(basename $(notdir $(CHECK_DB))).txt
SPARE_OPENROAD = timeout 600 openroad -exit -no_init -threads 4
# An ECO lists the spares it used and the gates it swept.
SPARES_USED   ?=
SPARES_SWEPT  ?=

.PHONY: check-spares check-spares-bad

check-spares:
	mkdir -p $(CHECKS_DIR)
	FTNR_DB=$(CHECK_DB) FTNR_SPARE_MIX=$(SPARE_MIX) FTNR_SPARE_TABLE=$(SPARE_TABLE) \
		FTNR_SPARES_USED=$(SPARES_USED) FTNR_SPARES_SWEPT=$(SPARES_SWEPT) \
		FTNR_REPORT=$(SPARE_REPORT) $(SPARE_OPENROAD) scripts/check_spares.tcl

# Each spoiled copy must fail with a FAIL line of its own kind that names the
# spoiled cell. A removed cell shows as missing. After an ECO, a used spare
# left off its list must fail as connected.
SPARE_FAULTS = connected:connected moved:moved removed:missing untied:untied touchable:dont_touch
check-spares-bad:
	mkdir -p $(CHECKS_DIR)
	for pair in $(SPARE_FAULTS); do \
	  fault=$${pair%%:*}; kind=$${pair##*:}; copy=$(CHECKS_DIR)/spares_$$fault; \
	  FTNR_DB=$(CHECK_DB) FTNR_DB_OUT=$$copy.odb FTNR_SPARE_FAULT=$$fault \
	    $(SPARE_OPENROAD) tests/cases/spares_bad.tcl > $$copy.make.log 2>&1 || { cat $$copy.make.log; exit 1; }; \
	  victim=$$(sed -n 's/^spare fault: \([^ /]*\).*/\1/p' $$copy.make.log); \
	  test -n "$$victim" || { echo "$$fault: no spoiled cell named"; exit 1; }; \
	  ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares CHECK_DB=$$copy.odb \
	    > $$copy.log 2>&1 || { echo "$$fault: check-spares passed"; exit 1; }; \
	  echo "$$fault:"; grep "^check-spares: FAIL $$kind .*$$victim" $$copy.log || exit 1; \
	done
	@if [ -n "$(SPARES_USED)" ]; then \
	  victim=$$(head -1 $(SPARES_USED) | cut -d' ' -f1); list=$(CHECKS_DIR)/spares_unlisted.txt; \
	  tail -n +2 $(SPARES_USED) > $$list; \
	  ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares SPARES_USED=$$list \
	    > $(CHECKS_DIR)/spares_unlisted.log 2>&1 || { echo "unlisted: check-spares passed"; exit 1; }; \
	  echo "unlisted:"; grep "^check-spares: FAIL connected .*$$victim" $(CHECKS_DIR)/spares_unlisted.log || exit 1; \
	fi
	@echo "check-spares-bad: the spare check failed on every bad input"

# FREE M2 TRACKS AT SPARE PINS
# An unused spare's pins must keep free M2 tracks over their middle, so that
# an ECO can land on them without a short.
# Two tracks, one to land the via on and one for the wire leaving it.
SPARE_TRACKS ?= 2
SPARE_TRACKS_REPORT = $(CHECKS_DIR)/spare_tracks_$(basename $(notdir $(CHECK_DB))).txt
SPARE_TRACKS_OPENROAD = timeout 900 openroad -python -exit -no_init -threads 2

.PHONY: check-spare-tracks check-spare-tracks-bad

check-spare-tracks:
	mkdir -p $(CHECKS_DIR)
	FTNR_DB=$(CHECK_DB) FTNR_REPORT=$(SPARE_TRACKS_REPORT) FTNR_SPARE_TRACKS=$(SPARE_TRACKS) \
		$(SPARE_TRACKS_OPENROAD) scripts/check_spare_tracks.py

# The copy's blocked output must fail the check and be listed below the
# minimum in its report.
check-spare-tracks-bad:
	mkdir -p $(CHECKS_DIR)
	copy=$(CHECKS_DIR)/spare_tracks_blocked; \
	FTNR_DB=$(CHECK_DB) FTNR_DB_OUT=$$copy.odb \
	  $(SPARE_TRACKS_OPENROAD) tests/cases/spare_tracks_blocked.py > $$copy.make.log 2>&1 || { cat $$copy.make.log; exit 1; }; \
	grep "^spare track fault:" $$copy.make.log; \
	pin=$$(sed -n 's/^spare track fault: \([^ ]*\).*/\1/p' $$copy.make.log); \
	test -n "$$pin" || { echo "spare track fault: no pin named"; exit 1; }; \
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spare-tracks \
	  CHECK_DB=$$copy.odb SPARE_TRACKS_REPORT=$$copy.txt > $$copy.log 2>&1 || { echo "$$pin: check-spare-tracks passed"; exit 1; }; \
	grep "^check-spare-tracks: FAIL" $$copy.log; \
	grep "^below $$pin output free 0 " $$copy.txt || { echo "$$pin: not reported blocked"; exit 1; }
	@echo "check-spare-tracks-bad: the blocked spare output failed the check"
