# Release 1.3, the 1 GHz speed grade of the base revision: the base's layout scripts on the grade's
# own sources, constraints and build folders. Every 1 GHz setting is a variable of this file or a
# hook file of its own (flow/grade/), passed on make's command line, so that no 1.1 or 1.2 stage
# builds anything other than before. The slice keeps the base slice's outline, pins and register-file
# places, the top the base top's outline, pins and slice places, read from the 1.1 databases as the
# final revision reads them.

GHZ_PNR_DIR := $(BUILD)/pnr/1ghz
GHZ_SYNTH := $(R13_DIR)/synth
GHZ_SLICE_FLOORPLAN := $(GHZ_PNR_DIR)/base_slice_floorplan.tcl
GHZ_TOP_FLOORPLAN := $(GHZ_PNR_DIR)/base_top_floorplan.tcl
GHZ_TOP_NETLIST := $(GHZ_PNR_DIR)/vfpu_netlist.v
GHZ_SLICE_SDC := constraints/vfpu_slice_1ghz.func.sdc
GHZ_TOP_SDC := constraints/vfpu_1ghz.func.sdc
GHZ_TOP_SHIFT_SDC := constraints/vfpu_1ghz.shift.sdc
# The 1 GHz slice's power at TT from its own sign-off run, for the top's drop analysis
GHZ_SLICE_POWER_MW := 26.8
GHZ_SLICE_RTL = $(call json_list,designs/vfpu_slice_1ghz.json,files)
GHZ_TOP_RTL = $(call json_list,designs/vfpu_1ghz.json,files)
# Hooks of the grade, each sourcing the base's hook first
GHZ_PLACE_HOOK := flow/grade/place_hook.tcl
GHZ_REPAIR_HOOK := flow/grade/repair_hook.tcl
GHZ_TOP_REPAIR_HOOK := flow/grade/top_repair_hook.tcl
GHZ_SETTINGS := flow/grade/settings.tcl

ghz_vars = PNR_DIR=$(GHZ_PNR_DIR) SYNTH_SLICE=$(GHZ_SYNTH)/vfpu_slice SYNTH_TOP=$(GHZ_SYNTH)/vfpu \
	SLICE_SDC=$(GHZ_SLICE_SDC) TOP_SDC=$(GHZ_TOP_SDC) TOP_SHIFT_SDC=$(GHZ_TOP_SHIFT_SDC) SLICE_RTL="$(GHZ_SLICE_RTL)" \
	RTL_HEADERS="$$(echo $(R13_SRC)/rtl/*.vh)" \
	SLICE_NETLIST=$(GHZ_SYNTH)/vfpu_slice/netlist.v TOP_NETLIST=$(GHZ_TOP_NETLIST) \
	SLICE_BASE_FLOORPLAN=$(GHZ_SLICE_FLOORPLAN) TOP_BASE_FLOORPLAN=$(GHZ_TOP_FLOORPLAN) \
	SLICE_POWER_MW=$(GHZ_SLICE_POWER_MW) POWER_SOURCES=signoff/vfpu_1ghz.power.toml \
	PRE_GLOBAL_PLACE_TCL=$(GHZ_PLACE_HOOK) PRE_REPAIR_TCL=$(GHZ_REPAIR_HOOK) TOP_PRE_REPAIR_TCL=$(GHZ_TOP_REPAIR_HOOK) \
	GRADE_SETTINGS=$(GHZ_SETTINGS) HANDOFF_SDC_SUFFIX=_1ghz
ghz_flow = $(MAKE) --no-print-directory $(ghz_vars)

.PHONY: ghz-synth-slice ghz-layout-slice ghz-layout-top ghz-check-floorplan ghz-flat-timing ghz-base-layers-record ghz-check-base-layers ghz-power-sources ghz-check-power-sources pt-window ghz-pt-window

# The base floorplans, as the final revision takes them; replaced only when their content changes
ifneq ($(PNR_DIR),$(GHZ_PNR_DIR))
$(GHZ_SLICE_FLOORPLAN): $(PNR_DIR)/vfpu_slice/1_floorplan.odb flow/common/base_floorplan.tcl
	mkdir -p $(@D)
	env BASE_DB=$< BASE_FLOORPLAN=$@.new $(OPENROAD_EXE) -no_init -exit flow/common/base_floorplan.tcl
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GHZ_TOP_FLOORPLAN): $(PNR_DIR)/vfpu/1_floorplan.odb flow/common/base_floorplan.tcl
	mkdir -p $(@D)
	env BASE_DB=$< BASE_FLOORPLAN=$@.new $(OPENROAD_EXE) -no_init -exit flow/common/base_floorplan.tcl
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The grade's top RTL synthesized at 1.000 ns against the 1 GHz slice's views, copied only when its
# content changes
$(GHZ_TOP_NETLIST): ghz-layout-slice FORCE
	$(ghz_flow) TOP_RTL="$(GHZ_TOP_RTL)" synth-top
	mkdir -p $(@D)
	cmp -s $(GHZ_SYNTH)/vfpu/netlist.v $@ || cp $(GHZ_SYNTH)/vfpu/netlist.v $@
endif

ghz-synth-slice: r13-src
	$(ghz_flow) synth-slice

ghz-layout-slice: ghz-synth-slice $(GHZ_SLICE_FLOORPLAN)
	$(ghz_flow) gds-slice views-slice

ghz-layout-top: ghz-layout-slice $(GHZ_TOP_FLOORPLAN) $(GHZ_TOP_NETLIST)
	$(ghz_flow) gds-top

# Outline, pins and register-file places of the placed 1 GHz slice against the base
ghz-check-floorplan: $(GHZ_SLICE_FLOORPLAN) $(GHZ_TOP_FLOORPLAN)
	$(ghz_flow) check-floorplan
	$(ghz_flow) check-floorplan-top

# Feed points of the 1 GHz top for sign-off, and their check against the routed top
ghz-power-sources:
	$(ghz_flow) power-sources-top

ghz-check-power-sources:
	$(ghz_flow) check-power-sources-top

# Flat timing of the 1 GHz unit in both modes, each level on its own extracted wires
ghz-flat-timing:
	$(ghz_flow) flat-timing
	$(ghz_flow) flat-timing-shift

# Hold window of each bit of the west pass-through stage on a routed top, at SS and FF
PT_WINDOW_TOP ?= $(TOP_DIR)
PT_WINDOW_REPORT ?= $(PT_WINDOW_TOP)/reports/pt_window.txt

pt-window:
	$(call run_stage,$(top_built_env) SPEF=$(PT_WINDOW_TOP)/6_final.spef WINDOW_REPORT=$(PT_WINDOW_REPORT),$(PT_WINDOW_TOP)/6_final.odb,scripts/pt_window.tcl,$(PT_WINDOW_TOP)/logs/pt_window.log)
	tail -n 10 $(PT_WINDOW_TOP)/logs/pt_window.log

ghz-pt-window:
	$(ghz_flow) pt-window

# Base-layer record of the 1 GHz levels, in a folder of its own beside 1.1's
GHZ_BASE_LAYERS_DIR := signoff/base_layers_1ghz

ghz-base-layers-record:
	mkdir -p $(GHZ_BASE_LAYERS_DIR)
	for level in vfpu_slice vfpu; do \
		$(base_layers) write $(record_args) $(GHZ_PNR_DIR)/$$level/6_final.def > $(GHZ_BASE_LAYERS_DIR)/$$level.txt.new || exit 1; \
	done
	for level in vfpu_slice vfpu; do mv $(GHZ_BASE_LAYERS_DIR)/$$level.txt.new $(GHZ_BASE_LAYERS_DIR)/$$level.txt; done

ghz-check-base-layers:
	$(ghz_flow) BASE_LAYERS_DIR=$(GHZ_BASE_LAYERS_DIR) check-base-layers-levels

# The project's own checks on the routed 1 GHz levels, into a folder of their own
ghz_checks = CHECKS_DIR=$(BUILD)/checks/1ghz SLICE_SIGNOFF_RUN=vfpu_slice_1ghz.full TOP_SIGNOFF_RUN=vfpu_1ghz.full

clean::
	rm -rf $(GHZ_PNR_DIR) $(GHZ_SYNTH)

# DRC coverage of the 1 GHz levels: the whole runs' windows, then seeds until every slice window and
# three quarters of the top's have been checked. The slice's windows are 9.072 um, the top's
# 9.926 by 9.874 um.
GHZ_DRC_SLICE_SEEDS := 2 3 4 5 6 7 8 9 10 11 12 13 14 15
GHZ_DRC_TOP_SEEDS := 2 3 4 5 6 7 8 9

ghz-drc-coverage-slice:
	bash scripts/drc_coverage.sh vfpu_slice_1ghz $(GHZ_PNR_DIR)/vfpu_slice/6_final.def $(BUILD)/signoff 9.072 $(THREADS) 1.0 $(GHZ_DRC_SLICE_SEEDS)

ghz-drc-coverage-top:
	bash scripts/drc_coverage.sh vfpu_1ghz $(GHZ_PNR_DIR)/vfpu/6_final.def $(BUILD)/signoff 9.925714,9.874286 $(THREADS) 0.75 $(GHZ_DRC_TOP_SEEDS)

.PHONY: ghz-drc-coverage-slice ghz-drc-coverage-top

# The coverage check must fail on the slice's whole run alone, which samples 36 of its 100 windows
ghz-drc-coverage-fault:
	! bash scripts/drc_coverage.sh vfpu_slice_1ghz $(GHZ_PNR_DIR)/vfpu_slice/6_final.def $(BUILD)/signoff 9.072 $(THREADS) 1.0 \
		> $(BUILD)/signoff/drc_coverage_fault.txt 2>&1
	cat $(BUILD)/signoff/drc_coverage_fault.txt
	grep -q "^FAIL coverage: 36 of 100 windows checked in 1 runs, goal 1.0" $(BUILD)/signoff/drc_coverage_fault.txt
	@echo "the coverage check failed on one run's windows, as it must"

.PHONY: ghz-drc-coverage-fault

# Pictures of the routed 1 GHz levels for the run records, cut to 16 colours
ghz-pictures:
	$(ghz_flow) $(GHZ_PNR_DIR)/vfpu/6_final.png $(GHZ_PNR_DIR)/vfpu_slice/6_final.png
	magick $(GHZ_PNR_DIR)/vfpu/6_final.png -resize 1000x -colors 16 PNG8:runs/top_route_1ghz.png
	magick $(GHZ_PNR_DIR)/vfpu_slice/6_final.png -colors 16 PNG8:runs/slice_route_1ghz.png

.PHONY: ghz-pictures
