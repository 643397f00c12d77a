# Layout of the slice and the top, through global placement

FLOW_DIR := flow
OPENROAD_EXE ?= openroad
PICTURE_EXE ?= openroad
NUM_CORES ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_DIR ?= build/pnr
SYNTH_DIR ?= build/synth
MACRO_LEFS ?= $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

SLICE_NETLIST ?= $(or $(SYNTH_SLICE),$(SYNTH_DIR)/vfpu_slice)/netlist.v
SLICE_SDC ?= constraints/vfpu_slice.func.sdc
SLICE_DIR := $(PNR_DIR)/vfpu_slice
SLICE_PLACED_DEF := $(SLICE_DIR)/4_stitch.def
SLICE_LEF := $(SLICE_DIR)/vfpu_slice.lef
SLICE_LIB_SLOW := $(SLICE_DIR)/vfpu_slice_slow.lib
TOP_NETLIST ?= $(or $(SYNTH_TOP),$(SYNTH_DIR)/vfpu)/netlist.v
TOP_SDC ?= constraints/vfpu.func.sdc
TOP_DIR := $(PNR_DIR)/vfpu

FLOW_COMMON := $(addprefix $(FLOW_DIR)/common/,setup.tcl save.tcl procs.tcl report.tcl)
SLICE_SETTINGS := $(FLOW_COMMON) $(FLOW_DIR)/slice/setup.tcl
TOP_SETTINGS := $(FLOW_COMMON) $(FLOW_DIR)/top/setup.tcl

# Optional Tcl sourced just before global placement, for settings of the tool in use
PRE_GLOBAL_PLACE_TCL ?=

flow_env = FLOW_DIR=$(FLOW_DIR) SCRIPTS_DIR=scripts PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	PRE_GLOBAL_PLACE_TCL=$(PRE_GLOBAL_PLACE_TCL)

slice_env = $(flow_env) LEVEL=slice DESIGN_NAME=vfpu_slice NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) \
	RESULTS_DIR=$(SLICE_DIR) REPORTS_DIR=$(SLICE_DIR)/reports \
	MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)"

top_env = $(flow_env) LEVEL=top DESIGN_NAME=vfpu NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
	RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports SLICE_DIR=$(SLICE_DIR) \
	MACRO_LEFS="$(MACRO_LEFS) $(SLICE_LEF)" MACRO_LIBS="$(MACRO_LIBS) $(SLICE_LIB_SLOW)"

# $(1) environment, $(2) stage input, $(3) script, $(4) log
run_stage = mkdir -p $(dir $(4)) && env $(1) STAGE_INPUT=$(2) \
	$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit -log $(4) $(3)

.PHONY: place-slice place-top check-floorplan check-floorplan-top check-floorplan-fault slice-picture top-picture \
	flat-timing flat-timing-fault

# Slice
place-slice: $(SLICE_DIR)/4_stitch.odb $(SLICE_DIR)/4_stitch.png

$(SLICE_DIR)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SETTINGS) \
		$(FLOW_DIR)/slice/floorplan.tcl $(FLOW_DIR)/slice/pdn.tcl scripts/scan_swap.tcl
	$(call run_stage,$(slice_env),netlist,$(FLOW_DIR)/slice/floorplan.tcl,$(SLICE_DIR)/logs/1_floorplan.log)

$(SLICE_DIR)/2_scan_swap.odb: $(SLICE_DIR)/1_floorplan.odb $(SLICE_SETTINGS) \
		$(FLOW_DIR)/common/scan_swap.tcl scripts/scan_swap.tcl
	$(call run_stage,$(slice_env),$<,$(FLOW_DIR)/common/scan_swap.tcl,$(SLICE_DIR)/logs/2_scan_swap.log)

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/2_scan_swap.odb $(SLICE_SETTINGS) $(FLOW_DIR)/slice/place.tcl $(PRE_GLOBAL_PLACE_TCL)
	$(call run_stage,$(slice_env),$<,$(FLOW_DIR)/slice/place.tcl,$(SLICE_DIR)/logs/3_place.log)

$(SLICE_DIR)/4_stitch.odb: $(SLICE_DIR)/3_place.odb $(SLICE_SETTINGS) \
		$(FLOW_DIR)/slice/stitch.tcl scripts/scan_stitch.tcl
	$(call run_stage,$(slice_env),$<,$(FLOW_DIR)/slice/stitch.tcl,$(SLICE_DIR)/logs/4_stitch.log)

# Views of the placed slice for the top, until the routed ones exist
$(SLICE_LEF) $(SLICE_LIB_SLOW) &: $(SLICE_DIR)/4_stitch.odb $(FLOW_DIR)/slice/abstract.tcl
	$(call run_stage,$(slice_env) PORT_DRIVERS=0,$<,$(FLOW_DIR)/slice/abstract.tcl,$(SLICE_DIR)/logs/5_abstract.log)

$(SLICE_DIR)/4_stitch.png: $(SLICE_DIR)/4_stitch.odb $(FLOW_DIR)/common/picture.tcl
	env $(slice_env) PICTURE_WIDTH=500 QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_DIR)/4_stitch.def PICTURE=$@ \
		$(PICTURE_EXE) -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1

# Pictures for the run records, cut to 16 colours to stay small
slice-picture: $(SLICE_DIR)/4_stitch.png
	magick $< -colors 16 PNG8:runs/slice_place.png

check-floorplan: $(SLICE_DIR)/4_stitch.odb
	env $(slice_env) CHECK_DB=$(SLICE_DIR)/4_stitch.odb \
		$(OPENROAD_EXE) -no_init -exit scripts/check_floorplan.tcl

# Top, with the slices as blocks from the placed slice's abstract
place-top: $(TOP_DIR)/4_stitch.odb $(TOP_DIR)/4_stitch.png

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_LEF) $(TOP_SETTINGS) \
		$(FLOW_DIR)/top/floorplan.tcl $(FLOW_DIR)/top/pdn.tcl scripts/scan_swap.tcl
	$(call run_stage,$(top_env),netlist,$(FLOW_DIR)/top/floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log)

$(TOP_DIR)/2_scan_swap.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_SETTINGS) \
		$(FLOW_DIR)/common/scan_swap.tcl scripts/scan_swap.tcl
	$(call run_stage,$(top_env),$<,$(FLOW_DIR)/common/scan_swap.tcl,$(TOP_DIR)/logs/2_scan_swap.log)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_scan_swap.odb $(TOP_SETTINGS) $(FLOW_DIR)/top/place.tcl $(PRE_GLOBAL_PLACE_TCL)
	$(call run_stage,$(top_env),$<,$(FLOW_DIR)/top/place.tcl,$(TOP_DIR)/logs/3_place.log)

$(TOP_DIR)/4_stitch.odb: $(TOP_DIR)/3_place.odb $(TOP_SETTINGS) \
		$(FLOW_DIR)/top/stitch.tcl scripts/scan_stitch.tcl
	$(call run_stage,$(top_env),$<,$(FLOW_DIR)/top/stitch.tcl,$(TOP_DIR)/logs/4_stitch.log)

$(TOP_DIR)/4_stitch.png: $(TOP_DIR)/4_stitch.odb $(FLOW_DIR)/common/picture.tcl
	env $(top_env) PICTURE_WIDTH=2000 QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/4_stitch.def PICTURE=$@ \
		$(PICTURE_EXE) -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

top-picture: $(TOP_DIR)/4_stitch.png
	magick $< -colors 16 PNG8:runs/top_place.png

check-floorplan-top: $(TOP_DIR)/4_stitch.odb
	env $(top_env) CHECK_DB=$(TOP_DIR)/4_stitch.odb \
		$(OPENROAD_EXE) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a slice with a pin off its edge and a mirrored macro
check-floorplan-fault: $(SLICE_DIR)/4_stitch.odb
	env GOOD_DB=$< BAD_DB=$(SLICE_DIR)/fault.odb $(OPENROAD_EXE) -no_init -exit tests/faults/slice_moved_pin_and_macro.tcl
	env $(slice_env) CHECK_DB=$(SLICE_DIR)/fault.odb $(OPENROAD_EXE) -no_init -exit scripts/check_floorplan.tcl \
		> $(SLICE_DIR)/reports/check_fault.txt; status=$$?; cat $(SLICE_DIR)/reports/check_fault.txt; test $$status -ne 0
	grep -q "^FAIL pins" $(SLICE_DIR)/reports/check_fault.txt
	grep -q "^FAIL orientation" $(SLICE_DIR)/reports/check_fault.txt
	@echo "the floorplan check failed on the damaged slice, as it must"

# Flat timing of the placed top with its placed slices, each level on its own estimated parasitics
FLAT_DIR := $(PNR_DIR)/flat
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/4_stitch.v

$(SLICE_DIR)/4_stitch.spef: $(SLICE_DIR)/4_stitch.odb $(SLICE_SETTINGS) $(FLOW_DIR)/common/spef.tcl
	$(call run_stage,$(slice_env) SPEF_FILE=$@,$<,$(FLOW_DIR)/common/spef.tcl,$(SLICE_DIR)/logs/5_spef.log)

$(TOP_DIR)/4_stitch.spef: $(TOP_DIR)/4_stitch.odb $(TOP_SETTINGS) $(FLOW_DIR)/common/spef.tcl
	$(call run_stage,$(top_env) SPEF_FILE=$@,$<,$(FLOW_DIR)/common/spef.tcl,$(TOP_DIR)/logs/5_spef.log)

flat-timing: $(SLICE_DIR)/4_stitch.spef $(TOP_DIR)/4_stitch.spef
	mkdir -p $(FLAT_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) MACRO_LIBS="$(MACRO_LIBS)" SDC_FILE=$(TOP_SDC) \
		TOP_NETLIST=$(TOP_DIR)/4_stitch.v SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
		TOP_SPEF=$(TOP_DIR)/4_stitch.spef SLICE_SPEF=$(SLICE_DIR)/4_stitch.spef REPORTS_DIR=$(FLAT_DIR) \
		$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit -log $(FLAT_DIR)/flat_timing.log scripts/flat_timing.tcl

# The flat timing must fail without the slice's netlist
flat-timing-fault: $(SLICE_DIR)/4_stitch.spef $(TOP_DIR)/4_stitch.spef
	bash tests/faults/flat_timing_without_slice.sh $(MAKE) -f flow/flow.mk OPENROAD_EXE=$(OPENROAD_EXE) \
		NUM_CORES=$(NUM_CORES) PNR_DIR=$(PNR_DIR) PRE_GLOBAL_PLACE_TCL=$(PRE_GLOBAL_PLACE_TCL)
