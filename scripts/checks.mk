# Scan shift, four-state simulation and the targets that sign-off does not measure

BUILD ?= build
THREADS ?= 4
PNR_DIR ?= $(BUILD)/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR ?= $(BUILD)/checks

include tools/sim.mk

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-fault four-state four-state-fault \
	check-targets check-targets-fault check-targets-clock-fault check-targets-flat-fault \
	drc-macro-rails drc-macro-rails-fault

# Scan shift through every chain of the stitched netlists, or of a later stage's (SCAN_STAGE)
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_STAGE ?= 4_stitch
scan_shift = python3 scripts/scan_shift/run.py --slice-dir $(PNR_DIR)/vfpu_slice --top-dir $(PNR_DIR)/vfpu \
	--stage $(SCAN_STAGE) --platform $(PLATFORM_DIR) --simulate "$(call sim_gate,scan_shift_tb)"

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice scan-shift-top: scan-shift-%:
	$(scan_shift) --level $* --out $(SCAN_DIR)/$*

# The shift must fail on a slice netlist with one link cut
scan-shift-fault:
	mkdir -p $(SCAN_DIR)/fault
	python3 tests/faults/scan_chain_cut.py $(PNR_DIR)/vfpu_slice/4_stitch.v $(SCAN_DIR)/fault/cut.v
	$(scan_shift) --level slice --slice-netlist $(SCAN_DIR)/fault/cut.v --out $(SCAN_DIR)/fault \
		> $(SCAN_DIR)/fault/result.txt; status=$$?; cat $(SCAN_DIR)/fault/result.txt; test $$status -ne 0
	grep -q "^FAIL chain" $(SCAN_DIR)/fault/result.txt
	@echo "the scan shift failed on the cut chain, as it must"

# Four-state run of the RTL from reset
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_DESIGN ?= designs/vfpu.json
FOUR_STATE_RUN ?= rtl
four_state = python3 scripts/four_state/run.py --design $(FOUR_STATE_DESIGN) --simulate "$(call sim_four_state,four_state_tb)"

four-state:
	$(four_state) --out $(FOUR_STATE_DIR)/$(FOUR_STATE_RUN)

# The run must fail when a valid bit of the store buffer has no reset
four-state-fault:
	$(four_state) --out $(FOUR_STATE_DIR)/fault --patch tests/faults/store_present_without_reset.patch \
		> $(FOUR_STATE_DIR)/fault.txt; status=$$?; cat $(FOUR_STATE_DIR)/fault.txt; test $$status -ne 0
	grep -q "st_valid is x" $(FOUR_STATE_DIR)/fault.txt
	@echo "the four-state run failed on the store buffer without reset, as it must"

# Targets of the placed or routed levels and of the sign-off reports
SLICE_SIGNOFF_RUN ?= vfpu_slice.full
TOP_SIGNOFF_RUN ?= vfpu.full
TARGET_ARGS ?=
check_targets = python3 scripts/check_targets.py --slice-dir $(PNR_DIR)/vfpu_slice --top-dir $(PNR_DIR)/vfpu \
	--signoff-dir $(BUILD)/signoff --slice-run $(SLICE_SIGNOFF_RUN) --top-run $(TOP_SIGNOFF_RUN) \
	--flat-dir $(PNR_DIR)/flat --platform $(PLATFORM_DIR) $(TARGET_ARGS)

check-targets:
	mkdir -p $(CHECKS_DIR)
	$(check_targets) > $(CHECKS_DIR)/targets.txt; status=$$?; cat $(CHECKS_DIR)/targets.txt; exit $$status

# The check must fail on a top whose east slice column leaves too wide a channel
check-targets-fault:
	mkdir -p $(CHECKS_DIR)/targets_fault
	python3 tests/faults/top_wide_channel.py $(PNR_DIR)/vfpu/4_stitch.def $(CHECKS_DIR)/targets_fault/4_stitch.def
	$(check_targets) --top-def $(CHECKS_DIR)/targets_fault/4_stitch.def > $(CHECKS_DIR)/targets_fault/result.txt; \
		status=$$?; cat $(CHECKS_DIR)/targets_fault/result.txt; test $$status -ne 0
	grep -q "^FAIL top_channels" $(CHECKS_DIR)/targets_fault/result.txt
	@echo "the target check failed on the widened channel, as it must"

# The check must fail when one slice port register is clocked 40 ps late
check-targets-clock-fault:
	mkdir -p $(CHECKS_DIR)/targets_clock_fault
	python3 tests/faults/clock_levels_late_register.py $(PNR_DIR)/flat/clock_levels.txt \
		$(CHECKS_DIR)/targets_clock_fault/clock_levels.txt
	$(check_targets) --flat-dir $(CHECKS_DIR)/targets_clock_fault > $(CHECKS_DIR)/targets_clock_fault/result.txt; \
		status=$$?; cat $(CHECKS_DIR)/targets_clock_fault/result.txt; test $$status -ne 0
	grep -q "^FAIL clock_across_levels" $(CHECKS_DIR)/targets_clock_fault/result.txt
	@echo "the target check failed on the late slice register, as it must"

# The check must fail when one hold group of the flat shift-mode timing misses
check-targets-flat-fault:
	mkdir -p $(CHECKS_DIR)/targets_flat_fault
	python3 tests/faults/flat_timing_negative.py $(PNR_DIR)/flat $(CHECKS_DIR)/targets_flat_fault
	$(check_targets) --flat-dir $(CHECKS_DIR)/targets_flat_fault > $(CHECKS_DIR)/targets_flat_fault/result.txt; \
		status=$$?; cat $(CHECKS_DIR)/targets_flat_fault/result.txt; test $$status -ne 0
	grep -q "^FAIL flat_slack_shift" $(CHECKS_DIR)/targets_flat_fault/result.txt
	@echo "the target check failed on the missed flat hold group, as it must"

# The top's M4.W.3 markers must all lie on the slice's vias to its register files' M4 rails
PYTHON_EXE ?= python3
macro_rail_vias = $(PYTHON_EXE) scripts/drc_levels/macro_rail_vias.py --top-def $(PNR_DIR)/vfpu/6_final.def \
	--slice-gds $(PNR_DIR)/vfpu_slice/6_final.gds

drc-macro-rails:
	$(macro_rail_vias) --drc-dir $(BUILD)/signoff/$(TOP_SIGNOFF_RUN)/drc

# The check must fail when the markers are moved off the vias
drc-macro-rails-fault:
	python3 tests/faults/drc_marker_moved.py $(BUILD)/signoff/$(TOP_SIGNOFF_RUN)/drc $(CHECKS_DIR)/drc_fault
	$(macro_rail_vias) --drc-dir $(CHECKS_DIR)/drc_fault > $(CHECKS_DIR)/drc_fault/result.txt; \
		status=$$?; cat $(CHECKS_DIR)/drc_fault/result.txt; test $$status -ne 0
	grep -q "^FAIL macro_rail_vias" $(CHECKS_DIR)/drc_fault/result.txt
	@echo "the rail-via check failed on the moved markers, as it must"

clean::
	rm -rf $(CHECKS_DIR)
