# Slack of the paths that start or end at the slice's register-file macros, which have a typical
# view only: worst setup at SS and hold at FF of a routed slice, as constrained and with the macro's
# delays scaled by the kit's spread between corners (scripts/macro_paths.tcl). The figures are
# estimates; the record is runs/macro_paths.rst.

MACRO_PATHS_DIR ?= $(SLICE_DIR)/macro_paths
# The parasitics folder of a sign-off run of the level; empty, the flow extracts its own
MACRO_PARASITICS ?=

.PHONY: macro-paths final-macro-paths ghz-macro-paths macro-paths-all

macro-paths:
	@test -f $(SLICE_DIR)/6_final.odb || { echo "FAIL macro paths: no routed slice $(SLICE_DIR)/6_final.odb"; exit 1; }
	mkdir -p $(MACRO_PATHS_DIR)
	python3 scripts/corner_spread.py --lib-dir $(PLATFORM_DIR)/lib/NLDM | tee $(MACRO_PATHS_DIR)/spread.txt
	python3 scripts/corner_spread.py --lib-dir $(PLATFORM_DIR)/lib/NLDM --format tcl > $(MACRO_PATHS_DIR)/spread.tcl
	for corner in slow fast; do \
		$(call run_stage,$(slice_env) CORNERS=$$corner CLOCK_TREE_BUILT=1 MACRO_PARASITICS=$(MACRO_PARASITICS) MACRO_SPREAD=$(MACRO_PATHS_DIR)/spread.tcl \
			MACRO_REPORT=$(MACRO_PATHS_DIR)/$$corner.txt,$(SLICE_DIR)/6_final.odb,scripts/macro_paths.tcl,$(MACRO_PATHS_DIR)/$$corner.log) \
			> /dev/null || { tail -n 20 $(MACRO_PATHS_DIR)/$$corner.log; exit 1; }; \
		grep "^macro paths" $(MACRO_PATHS_DIR)/$$corner.log || { echo "FAIL macro paths: no result in $(MACRO_PATHS_DIR)/$$corner.log"; exit 1; }; \
	done

final-macro-paths:
	$(final_flow) macro-paths

ghz-macro-paths:
	$(ghz_flow) macro-paths

# The three routed slices of the release runs (850 MHz base and final, 1 GHz), each on the
# parasitics of a sign-off run of its slack in build/signoff/slack_LEVEL
MACRO_SIGNOFF_DIR ?= $(BUILD)/signoff
macro-paths-all:
	for level in vfpu_slice vfpu_slice_final vfpu_slice_1ghz; do \
		test -f $(MACRO_SIGNOFF_DIR)/slack_$$level/parasitics/SS.spef || \
			$(SIGNOFF_LOCK) signoff run signoff/$$level.toml --only slack -j $(THREADS) --out $(MACRO_SIGNOFF_DIR)/slack_$$level \
			> $(MACRO_SIGNOFF_DIR)/slack_$$level.log 2>&1 || { tail -n 5 $(MACRO_SIGNOFF_DIR)/slack_$$level.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory macro-paths MACRO_PARASITICS=$(MACRO_SIGNOFF_DIR)/slack_vfpu_slice/parasitics
	$(final_flow) macro-paths MACRO_PARASITICS=$(MACRO_SIGNOFF_DIR)/slack_vfpu_slice_final/parasitics
	$(ghz_flow) macro-paths MACRO_PARASITICS=$(MACRO_SIGNOFF_DIR)/slack_vfpu_slice_1ghz/parasitics
