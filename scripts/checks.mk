# Scan shift, four-state simulation, the targets that sign-off does not measure and the release
# records of pins and layers

BUILD ?= build
THREADS ?= 4
PNR_DIR ?= $(BUILD)/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR ?= $(BUILD)/checks
# The routed top that the checks read: the level's own, or a metal-only change of it
CHECK_TOP_DIR ?= $(PNR_DIR)/vfpu
CHECK_FLAT_DIR ?= $(PNR_DIR)/flat

include tools/sim.mk

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-fault four-state four-state-fault four-state-replay-fault \
	check-targets check-targets-fault check-targets-clock-fault check-targets-flat-fault \
	drc-macro-rails drc-macro-rails-fault \
	pins-record check-pins check-pins-placed check-pins-fault final-check-pins \
	base-layers-record check-base-layers check-base-layers-levels check-base-layers-fault

# Scan shift through every chain of the stitched netlists, or of a later stage's (SCAN_STAGE)
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_STAGE ?= 4_stitch
scan_shift = python3 scripts/scan_shift/run.py --slice-dir $(PNR_DIR)/vfpu_slice --top-dir $(CHECK_TOP_DIR) \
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
four_state_run = python3 scripts/four_state/run.py --simulate "$(call sim_four_state,four_state_tb)"
four_state = $(four_state_run) --design $(FOUR_STATE_DESIGN)

four-state:
	$(four_state) --out $(FOUR_STATE_DIR)/$(FOUR_STATE_RUN)

# The run must fail when a valid bit of the store buffer has no reset
four-state-fault:
	$(four_state) --out $(FOUR_STATE_DIR)/fault --patch tests/faults/store_present_without_reset.patch \
		> $(FOUR_STATE_DIR)/fault.txt; status=$$?; cat $(FOUR_STATE_DIR)/fault.txt; test $$status -ne 0
	grep -q "st_valid is x" $(FOUR_STATE_DIR)/fault.txt
	@echo "the four-state run failed on the store buffer without reset, as it must"

# The run must fail unless a slice replays: on the 1.2 and 1 GHz sources, whose CTRL resets with
# ftz set, leaving out the ring write of CTRL flushes the burst's subnormal product
four-state-replay-fault: r12-src r13-src
	for design in vfpu_r12 vfpu_1ghz; do \
		$(four_state_run) --design designs/$$design.json --out $(FOUR_STATE_DIR)/replay_fault_$$design \
			--plusarg four_state_no_ctrl_write > $(FOUR_STATE_DIR)/replay_fault_$$design.txt; status=$$?; \
		cat $(FOUR_STATE_DIR)/replay_fault_$$design.txt; test $$status -ne 0 || exit 1; \
		grep -q "no slice's replay flag was high" $(FOUR_STATE_DIR)/replay_fault_$$design.txt || exit 1; \
	done
	@echo "the four-state run failed without the write of CTRL on the 1.2 and 1 GHz sources, as it must"

# Targets of the placed or routed levels and of the sign-off reports
SLICE_SIGNOFF_RUN ?= vfpu_slice.full
TOP_SIGNOFF_RUN ?= vfpu.full
TARGET_ARGS ?=
check_targets = python3 scripts/check_targets.py --slice-dir $(PNR_DIR)/vfpu_slice --top-dir $(CHECK_TOP_DIR) \
	--signoff-dir $(BUILD)/signoff --slice-run $(SLICE_SIGNOFF_RUN) --top-run $(TOP_SIGNOFF_RUN) \
	--flat-dir $(CHECK_FLAT_DIR) --platform $(PLATFORM_DIR) $(TARGET_ARGS)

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
macro_rail_vias = $(PYTHON_EXE) scripts/drc_levels/macro_rail_vias.py --top-def $(CHECK_TOP_DIR)/6_final.def \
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

# Records of a release are written from its own routed levels; the commit in their title line is
# the one checked out unless given
RECORD_COMMIT ?= $(shell git rev-parse --short HEAD)
RECORD_RELEASE ?=
record_args = --commit $(RECORD_COMMIT) $(if $(RECORD_RELEASE),--release $(RECORD_RELEASE))

# Outline and pins of both levels against the release record. The final keeps the base's, so its
# levels are held to the same record; pins are set at the floorplan, so the placed slice can be held too.
PINS_DIR ?= signoff/pins
PINS_SLICE_DEF ?= $(PNR_DIR)/vfpu_slice/6_final.def
PINS_TOP_DEF ?= $(CHECK_TOP_DIR)/6_final.def
pin_record = python3 scripts/pin_record.py

pins-record:
	mkdir -p $(PINS_DIR)
	$(pin_record) write $(record_args) $(PINS_SLICE_DEF) > $(PINS_DIR)/vfpu_slice.pins.new
	$(pin_record) write $(record_args) $(PINS_TOP_DEF) > $(PINS_DIR)/vfpu.pins.new
	mv $(PINS_DIR)/vfpu_slice.pins.new $(PINS_DIR)/vfpu_slice.pins
	mv $(PINS_DIR)/vfpu.pins.new $(PINS_DIR)/vfpu.pins

check-pins:
	status=0; \
	$(pin_record) check $(PINS_DIR)/vfpu_slice.pins $(PINS_SLICE_DEF) || status=1; \
	$(pin_record) check $(PINS_DIR)/vfpu.pins $(PINS_TOP_DEF) || status=1; \
	exit $$status

check-pins-placed:
	$(pin_record) check $(PINS_DIR)/vfpu_slice.pins $(PNR_DIR)/vfpu_slice/4_stitch.def

final-check-pins:
	$(final_flow) check-pins

# The check must fail on a slice with one pin moved a track along its edge
PINS_FAULT_PIN ?= sto_valid

check-pins-fault:
	mkdir -p $(CHECKS_DIR)/pins_fault
	python3 tests/faults/slice_pin_moved_track.py $(PINS_SLICE_DEF) $(CHECKS_DIR)/pins_fault/vfpu_slice.def $(PINS_FAULT_PIN)
	$(pin_record) check $(PINS_DIR)/vfpu_slice.pins $(CHECKS_DIR)/pins_fault/vfpu_slice.def > $(CHECKS_DIR)/pins_fault/result.txt; \
		status=$$?; cat $(CHECKS_DIR)/pins_fault/result.txt; test $$status -ne 0
	grep -qF "FAIL pin_moved $(PINS_FAULT_PIN):" $(CHECKS_DIR)/pins_fault/result.txt
	@echo "the pin check failed on the moved slice pin, as it must"

# Placed cells and wires of every routed level against the records of the release, written by
# base-layers-record at the release into BASE_LAYERS_DIR
BASE_LAYERS_DIR ?= signoff/base_layers
BASE_LAYERS_REVISION ?=
base_layers = python3 scripts/base_layers.py

base-layers-record:
	mkdir -p $(BASE_LAYERS_DIR)
	for level in vfpu_slice vfpu; do \
		$(base_layers) write $(record_args) $(PNR_DIR)/$$level/6_final.def > $(BASE_LAYERS_DIR)/$$level.txt.new && \
		$(base_layers) write $(record_args) --revision final $(FINAL_PNR_DIR)/$$level/6_final.def > $(BASE_LAYERS_DIR)/$${level}_final.txt.new || exit 1; \
	done
	for record in vfpu_slice vfpu vfpu_slice_final vfpu_final; do mv $(BASE_LAYERS_DIR)/$$record.txt.new $(BASE_LAYERS_DIR)/$$record.txt; done
	ls -l $(BASE_LAYERS_DIR)

check-base-layers-levels:
	status=0; \
	for level in vfpu_slice vfpu; do \
		$(base_layers) check $(BASE_LAYERS_DIR)/$${level}$(BASE_LAYERS_REVISION).txt $(PNR_DIR)/$$level/6_final.def || status=1; \
	done; exit $$status

check-base-layers:
	status=0; \
	$(MAKE) --no-print-directory check-base-layers-levels || status=1; \
	$(final_flow) BASE_LAYERS_REVISION=_final check-base-layers-levels || status=1; \
	exit $$status

# The check must fail on a copy of the routed slice with one cell moved a site east, and name it
check-base-layers-fault:
	mkdir -p $(CHECKS_DIR)/base_layers_fault
	$(base_layers) write --commit $(RECORD_COMMIT) $(PNR_DIR)/vfpu_slice/6_final.def > $(CHECKS_DIR)/base_layers_fault/vfpu_slice.txt
	python3 tests/faults/cell_moved_site.py $(PNR_DIR)/vfpu_slice/6_final.def $(CHECKS_DIR)/base_layers_fault/6_final.def \
		| tee $(CHECKS_DIR)/base_layers_fault/moved.txt
	$(base_layers) check $(CHECKS_DIR)/base_layers_fault/vfpu_slice.txt $(CHECKS_DIR)/base_layers_fault/6_final.def \
		> $(CHECKS_DIR)/base_layers_fault/result.txt; status=$$?; cat $(CHECKS_DIR)/base_layers_fault/result.txt; test $$status -ne 0
	grep -qF "FAIL cells $$(cut -d ' ' -f 1 $(CHECKS_DIR)/base_layers_fault/moved.txt):" $(CHECKS_DIR)/base_layers_fault/result.txt
	@echo "the base-layer check failed on the moved cell and named it, as it must"

clean::
	rm -rf $(CHECKS_DIR)
