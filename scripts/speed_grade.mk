# Figures of the 850 MHz and 1 GHz speed grades side by side, from their sign-off runs and layouts

BUILD ?= build
CHECKS_DIR ?= $(BUILD)/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The 850 MHz side is release 1.2: the base slice and the changed top
BASE_SIGNOFF_DIR ?= $(BUILD)/signoff
BASE_SLICE_RUN ?= vfpu_slice.full
BASE_TOP_RUN ?= vfpu_r12.full
BASE_SLICE_LAYOUT ?= $(BUILD)/pnr/vfpu_slice
BASE_TOP_LAYOUT ?= $(BUILD)/pnr/r12/vfpu
BASE_FLAT_DIR ?= $(BUILD)/pnr/r12/vfpu/flat

GRADE_SIGNOFF_DIR ?= $(BUILD)/signoff
GRADE_SLICE_RUN ?= vfpu_slice_1ghz.full
GRADE_TOP_RUN ?= vfpu_1ghz.full
GRADE_SLICE_LAYOUT ?= $(BUILD)/pnr/1ghz/vfpu_slice
GRADE_TOP_LAYOUT ?= $(BUILD)/pnr/1ghz/vfpu
GRADE_FLAT_DIR ?= $(BUILD)/pnr/1ghz/flat

SPEED_GRADE_FAULT_DIR := $(CHECKS_DIR)/speed_grade_fault
speed_grade = python3 scripts/speed_grade.py --platform $(PLATFORM_DIR) \
	--base-signoff $(BASE_SIGNOFF_DIR) --base-slice-run $(BASE_SLICE_RUN) --base-top-run $(BASE_TOP_RUN) \
	--base-slice-layout $(BASE_SLICE_LAYOUT) --base-top-layout $(BASE_TOP_LAYOUT) --base-flat $(BASE_FLAT_DIR) \
	--grade-signoff $(GRADE_SIGNOFF_DIR) --grade-slice-run $(GRADE_SLICE_RUN) --grade-top-run $(GRADE_TOP_RUN) \
	--grade-slice-layout $(GRADE_SLICE_LAYOUT) --grade-top-layout $(GRADE_TOP_LAYOUT) --grade-flat $(GRADE_FLAT_DIR)

.PHONY: speed-grade-report speed-grade-report-fault

speed-grade-report:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/speed_grade.txt
	$(speed_grade) --out $(CHECKS_DIR)/speed_grade.txt
	cat $(CHECKS_DIR)/speed_grade.txt

# The report must fail, and write nothing, when the 1 GHz slice's run has lost its report.json. The
# run is linked entry by entry rather than copied, as a whole run holds over a gigabyte.
speed-grade-report-fault:
	rm -rf $(SPEED_GRADE_FAULT_DIR)
	mkdir -p $(SPEED_GRADE_FAULT_DIR)/$(GRADE_SLICE_RUN)
	for entry in $$(ls -A $(GRADE_SIGNOFF_DIR)/$(GRADE_SLICE_RUN)); do \
		ln -s $(abspath $(GRADE_SIGNOFF_DIR)/$(GRADE_SLICE_RUN))/$$entry $(SPEED_GRADE_FAULT_DIR)/$(GRADE_SLICE_RUN)/ \
			|| exit 1; \
	done
	rm $(SPEED_GRADE_FAULT_DIR)/$(GRADE_SLICE_RUN)/report.json
	ln -s $(abspath $(GRADE_SIGNOFF_DIR)/$(GRADE_TOP_RUN)) $(SPEED_GRADE_FAULT_DIR)/$(GRADE_TOP_RUN)
	$(speed_grade) --grade-signoff $(SPEED_GRADE_FAULT_DIR) --out $(SPEED_GRADE_FAULT_DIR)/speed_grade.txt \
		2> $(SPEED_GRADE_FAULT_DIR)/result.txt; status=$$?; cat $(SPEED_GRADE_FAULT_DIR)/result.txt; test $$status -eq 1
	grep -qF "$(SPEED_GRADE_FAULT_DIR)/$(GRADE_SLICE_RUN)/report.json missing" $(SPEED_GRADE_FAULT_DIR)/result.txt
	test ! -e $(SPEED_GRADE_FAULT_DIR)/speed_grade.txt
	@echo "the speed-grade report failed on the run without report.json and wrote no table, as it must"
