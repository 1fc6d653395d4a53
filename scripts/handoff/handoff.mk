# Hand-off to chip integration: the views of every level, the clock tables and the read-back of the engine's views
# These rules read the final layouts and sign-off's folders and never rebuild them: run make signoff first.

HANDOFF_DIR := scripts/handoff

# Engine top of the release
# Release 1.5's top is the patched sources laid out again, beside the partitions' layouts of release 1.3.
# HANDOFF_TOP=release_1_3 builds release 1.3's views into a folder of their own.
HANDOFF_TOP ?= release_1_5
handoff_top_build_release_1_5 := $(BUILD)/uakari_pre_1_5
handoff_top_signoff_release_1_5 := $(BUILD)/signoff_uakari_pre_1_5
handoff_folder_release_1_5 := $(BUILD)/handoff
handoff_top_build_release_1_3 := $(BUILD)/uakari_pre
handoff_top_signoff_release_1_3 := $(BUILD)/signoff_uakari_pre
handoff_folder_release_1_3 := $(BUILD)/handoff_release_1_3
HANDOFF_TOP_BUILD ?= $(handoff_top_build_$(HANDOFF_TOP))
HANDOFF_TOP_SIGNOFF ?= $(handoff_top_signoff_$(HANDOFF_TOP))
HANDOFF := $(or $(handoff_folder_$(HANDOFF_TOP)),$(error HANDOFF_TOP=$(HANDOFF_TOP) is neither release_1_5 nor release_1_3))

HANDOFF_LAYOUTS ?= the partitions in $(BUILD) and the top in $(HANDOFF_TOP_BUILD)
HANDOFF_CONSTRAINTS ?= constraints
handoff_folders = --layout uakari_pre=$(HANDOFF_TOP_BUILD) --signoff uakari_pre=$(HANDOFF_TOP_SIGNOFF)
handoff_tables = --build $(BUILD) --out $(HANDOFF)/tables --work $(HANDOFF)/work/clock \
	--layouts "$(HANDOFF_LAYOUTS)" --constraints $(HANDOFF_CONSTRAINTS) $(handoff_folders)

.PHONY: handoff handoff-readback clock-table clock-budget

# Insertion and skew per instance and macro group, flat at SS and FF
clock-table:
	$(PYTHON) $(HANDOFF_DIR)/clock_table.py $(handoff_tables)

# Insertion at each partition's port registers and its port paths, alone and flat
clock-budget:
	$(PYTHON) $(HANDOFF_DIR)/clock_budget.py $(handoff_tables)

# GDS, LEF, Liberty, netlists, SPEF, SDC and the tables, with a MANIFEST, then the read-back
handoff:
	$(PYTHON) $(HANDOFF_DIR)/handoff.py --build $(BUILD) --out $(HANDOFF) --layout-run "$(LAYOUT_RUN)" \
		--threads $(THREADS) --layouts "$(HANDOFF_LAYOUTS)" --constraints $(HANDOFF_CONSTRAINTS) --python $(PYTHON) \
		$(handoff_folders)
	$(MAKE) --no-print-directory handoff-readback

handoff-readback:
	$(PYTHON) $(HANDOFF_DIR)/readback.py --handoff $(HANDOFF) --openroad "$(OPENROAD)"
