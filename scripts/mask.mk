# Mask layers of a changed level against its reference GDS

BUILD ?= build
THREADS ?= 4
PNR_DIR ?= $(BUILD)/pnr
CHECKS_DIR ?= $(BUILD)/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

.PHONY: mask-report mask-report-fault

MASK_DIR ?= $(CHECKS_DIR)/mask
MASK_REFERENCE ?=
MASK_CHANGED ?=
MASK_ALLOW ?= routing
MASK_OUT ?= $(MASK_DIR)/report.txt
mask_report = $(PYTHON_EXE) scripts/mask_report.py --platform $(PLATFORM_DIR) --threads $(THREADS)

# Tops take MASK_ALLOW=routing, slices MASK_ALLOW=none
mask-report:
	@test -n "$(MASK_REFERENCE)" -a -n "$(MASK_CHANGED)" || { echo "give MASK_REFERENCE and MASK_CHANGED, the two GDS files"; exit 2; }
	$(mask_report) --reference $(MASK_REFERENCE) --changed $(MASK_CHANGED) --allow $(MASK_ALLOW) --out $(MASK_OUT)

# The report must fail on a copy of the routed top with one logic cell moved a site east, and name
# its base layers. Status 2 means that the report could not compare, which does not count.
MASK_FAULT_GDS ?= $(PNR_DIR)/vfpu/6_final.gds

mask-report-fault:
	mkdir -p $(MASK_DIR)/fault
	$(PYTHON_EXE) tests/faults/mask_moved_cell.py $(MASK_FAULT_GDS) $(MASK_DIR)/fault/moved.gds | tee $(MASK_DIR)/fault/moved.txt
	$(mask_report) --reference $(MASK_FAULT_GDS) --changed $(MASK_DIR)/fault/moved.gds --allow routing \
		--out $(MASK_DIR)/fault/result.txt > /dev/null; status=$$?; cat $(MASK_DIR)/fault/result.txt; test $$status -eq 1
	grep -q "^FAIL Active .*, and a base layer" $(MASK_DIR)/fault/result.txt
	grep -q "^mask report: FAIL, base layer" $(MASK_DIR)/fault/result.txt
	@echo "the mask report failed on the moved cell and named its base layers, as it must"
