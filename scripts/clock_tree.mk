# CLOCK TREE LEVELS AND PICTURE
# An empty CHECK_SPEF times the tree on the placement estimate, as for the
# clock tree stage's own database.
CLOCK_TREE_OUT    ?= build/checks
CHECK_DB          ?= build/flow/results/7_eco.odb
CHECK_SPEF        ?= $(basename $(CHECK_DB)).spef
CLOCK_TREE_DIR     = $(CLOCK_TREE_OUT)/clock_tree_$(basename $(notdir $(CHECK_DB)))
CLOCK_TREE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: clock-tree-picture
clock-tree-picture:
	mkdir -p $(CLOCK_TREE_DIR)
	rm -f $(CLOCK_TREE_DIR)/clock_levels.txt $(CLOCK_TREE_DIR)/clock_cells.txt $(CLOCK_TREE_DIR)/clock_tree.png
	$(call flow_stage,scripts/clock_tree_levels.tcl,clock_tree_levels,FTNR_DB=$(abspath $(CHECK_DB)) \
		FTNR_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF))) FTNR_REPORT_DIR=$(abspath $(CLOCK_TREE_DIR)))
	timeout 600 $(CLOCK_TREE_PYTHON) scripts/clock_tree_picture.py $(CLOCK_TREE_DIR)/clock_cells.txt \
		$(CLOCK_TREE_DIR)/clock_tree.png
