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

# A speed grade's settings, sourced by every stage after the level's own; none for the base grade
GRADE_SETTINGS ?=
FLOW_COMMON := $(addprefix $(FLOW_DIR)/common/,setup.tcl held_ports.tcl save.tcl procs.tcl report.tcl) $(GRADE_SETTINGS)
SLICE_SETTINGS := $(FLOW_COMMON) $(FLOW_DIR)/slice/setup.tcl
TOP_SETTINGS := $(FLOW_COMMON) $(FLOW_DIR)/top/setup.tcl

# Optional Tcl sourced just before global placement, and before the repairs of later stages,
# for settings of the tool in use
PRE_GLOBAL_PLACE_TCL ?=
PRE_REPAIR_TCL ?=

flow_env = FLOW_DIR=$(FLOW_DIR) SCRIPTS_DIR=scripts PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	PRE_GLOBAL_PLACE_TCL=$(PRE_GLOBAL_PLACE_TCL) PRE_REPAIR_TCL=$(PRE_REPAIR_TCL) GRADE_SETTINGS=$(GRADE_SETTINGS)

# A revision on the base floorplan: Tcl written by flow/common/base_floorplan.tcl from the base
# database, with its outline, pins and macro or slice places
SLICE_BASE_FLOORPLAN ?=
TOP_BASE_FLOORPLAN ?=

slice_env = $(flow_env) LEVEL=slice DESIGN_NAME=vfpu_slice NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) \
	BASE_FLOORPLAN=$(SLICE_BASE_FLOORPLAN) \
	RESULTS_DIR=$(SLICE_DIR) REPORTS_DIR=$(SLICE_DIR)/reports \
	MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)"

SLICE_POWER_MW ?=

top_env = $(flow_env) LEVEL=top DESIGN_NAME=vfpu NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
	BASE_FLOORPLAN=$(TOP_BASE_FLOORPLAN) SLICE_POWER_MW=$(SLICE_POWER_MW) \
	RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports SLICE_DIR=$(SLICE_DIR) \
	MACRO_LEFS="$(MACRO_LEFS) $(SLICE_LEF)" MACRO_LIBS="$(MACRO_LIBS) $(SLICE_LIB_SLOW)"

# $(1) environment, $(2) stage input, $(3) script, $(4) log
run_stage = mkdir -p $(dir $(4)) && env $(1) STAGE_INPUT=$(2) \
	$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit -log $(4) $(3)

.PHONY: place-slice cts-slice route-slice gds-slice views-slice signoff-slice slack-slice place-top check-floorplan check-floorplan-top check-floorplan-fault \
	check-floorplan-spare-fault slice-picture top-picture \
	flat-timing flat-timing-shift flat-timing-fault held-ports-fault

# Slice
place-slice: $(SLICE_DIR)/4_stitch.odb $(SLICE_DIR)/4_stitch.png

$(SLICE_DIR)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SETTINGS) $(SLICE_BASE_FLOORPLAN) \
		$(FLOW_DIR)/slice/floorplan.tcl $(FLOW_DIR)/slice/pdn.tcl scripts/scan_swap.tcl
	$(call run_stage,$(slice_env),netlist,$(FLOW_DIR)/slice/floorplan.tcl,$(SLICE_DIR)/logs/1_floorplan.log)

$(SLICE_DIR)/2_scan_swap.odb: $(SLICE_DIR)/1_floorplan.odb $(SLICE_SETTINGS) \
		$(FLOW_DIR)/common/scan_swap.tcl scripts/scan_swap.tcl
	$(call run_stage,$(slice_env),$<,$(FLOW_DIR)/common/scan_swap.tcl,$(SLICE_DIR)/logs/2_scan_swap.log)

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/2_scan_swap.odb $(SLICE_SETTINGS) $(FLOW_DIR)/slice/place.tcl $(PRE_GLOBAL_PLACE_TCL)
	$(call run_stage,$(slice_env),$<,$(FLOW_DIR)/slice/place.tcl,$(SLICE_DIR)/logs/3_place.log)

$(SLICE_DIR)/4_stitch.odb: $(SLICE_DIR)/3_place.odb $(SLICE_SETTINGS) \
		$(FLOW_DIR)/slice/stitch.tcl scripts/scan_stitch.tcl $(FLOW_DIR)/common/spares.tcl
	$(call run_stage,$(slice_env),$<,$(FLOW_DIR)/slice/stitch.tcl,$(SLICE_DIR)/logs/4_stitch.log)

# Clock tree and repair at SS and FF together; the stages behind the tree read the port budgets
# against its mean arrival
SLICE_CORNERS ?= slow fast
slice_tree_env = $(slice_env) CORNERS="$(SLICE_CORNERS)"
slice_built_env = $(slice_tree_env) CLOCK_TREE_BUILT=1

cts-slice: $(SLICE_DIR)/5_cts.odb

$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/4_stitch.odb $(SLICE_SETTINGS) $(FLOW_DIR)/slice/cts.tcl \
		$(FLOW_DIR)/common/clock.tcl $(PRE_REPAIR_TCL)
	$(call run_stage,$(slice_tree_env),$<,$(FLOW_DIR)/slice/cts.tcl,$(SLICE_DIR)/logs/5_cts.log)

route-slice: $(SLICE_DIR)/6_2_route.odb

$(SLICE_DIR)/6_1_grt.odb: $(SLICE_DIR)/5_cts.odb $(SLICE_SETTINGS) $(FLOW_DIR)/slice/global_route.tcl $(PRE_REPAIR_TCL)
	$(call run_stage,$(slice_built_env),$<,$(FLOW_DIR)/slice/global_route.tcl,$(SLICE_DIR)/logs/6_1_grt.log)

$(SLICE_DIR)/6_2_route.odb: $(SLICE_DIR)/6_1_grt.odb $(SLICE_SETTINGS) $(FLOW_DIR)/slice/route.tcl
	$(call run_stage,$(slice_built_env),$<,$(FLOW_DIR)/slice/route.tcl,$(SLICE_DIR)/logs/6_2_route.log)

# The last misses, repaired on the routed database. ECO_PARASITICS names the parasitics folder of
# a sign-off run to repair on; without it the flow extracts its own.
ECO_PARASITICS ?=

$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/6_2_route.odb $(SLICE_SETTINGS) $(FLOW_DIR)/slice/eco.tcl $(PRE_REPAIR_TCL)
	$(call run_stage,$(slice_built_env) ECO_PARASITICS=$(ECO_PARASITICS),$<,$(FLOW_DIR)/slice/eco.tcl,$(SLICE_DIR)/logs/6_final.log)

# GDS: the kit's cell layouts merged into the routed DEF. The register file has no layout of its
# own, so its cell holds its LEF pins on their metal, as sign-off reads a black box; the wires and
# vias of every level above then land on metal in the top's GDS too.
SLICE_GDS := $(SLICE_DIR)/6_final.gds
KIT_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_EXE ?= python3

gds-slice: $(SLICE_GDS)

$(SLICE_GDS): $(SLICE_DIR)/6_final.odb $(FLOW_DIR)/common/gds.py
	$(GDS_EXE) $(FLOW_DIR)/common/gds.py --def $(SLICE_DIR)/6_final.def --top vfpu_slice \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) $(MACRO_LEFS) --gds $(KIT_GDS) \
		--abstract 'fakeregfile_.*' --out $@ > $(SLICE_DIR)/logs/6_gds.log 2>&1 || { cat $(SLICE_DIR)/logs/6_gds.log; exit 1; }
	tail -n 2 $(SLICE_DIR)/logs/6_gds.log

# Views for the top: LEF and one timing view a corner, each corner in a session of its own and
# without the drivers of the ports, whose delay would land in every arc. SLICE_VIEW_STAGE=4_stitch
# gives views of the placed slice, for a start of the top before the slice is routed.
SLICE_VIEW_STAGE ?= 6_final
SLICE_LIB_TYPICAL := $(SLICE_DIR)/vfpu_slice_typical.lib
SLICE_LIB_FAST := $(SLICE_DIR)/vfpu_slice_fast.lib
slice_view_env = $(slice_env) PORT_DRIVERS=0 CLOCK_TREE_BUILT=$(if $(filter 5_% 6_%,$(SLICE_VIEW_STAGE)),1,0)

views-slice: $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_TYPICAL) $(SLICE_LIB_FAST)

$(SLICE_LEF) $(SLICE_LIB_SLOW) &: $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb $(SLICE_SETTINGS) $(FLOW_DIR)/slice/abstract.tcl
	$(call run_stage,$(slice_view_env) CORNERS=slow WRITE_LEF=1,$<,$(FLOW_DIR)/slice/abstract.tcl,$(SLICE_DIR)/logs/7_views_slow.log)

$(SLICE_LIB_TYPICAL): $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb $(SLICE_SETTINGS) $(FLOW_DIR)/slice/abstract.tcl
	$(call run_stage,$(slice_view_env) CORNERS=typical,$<,$(FLOW_DIR)/slice/abstract.tcl,$(SLICE_DIR)/logs/7_views_typical.log)

$(SLICE_LIB_FAST): $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb $(SLICE_SETTINGS) $(FLOW_DIR)/slice/abstract.tcl
	$(call run_stage,$(slice_view_env) CORNERS=fast,$<,$(FLOW_DIR)/slice/abstract.tcl,$(SLICE_DIR)/logs/7_views_fast.log)

# Sign-off of the routed slice. A whole run can take 36 GB, so whole runs wait for each other on
# a lock; slack-slice checks timing alone, for use between layouts.
SIGNOFF_LOCK ?= flock /tmp/signoff.lock
SIGNOFF_OUT ?= build/signoff
SIGNOFF_ARGS ?=

signoff-slice: $(SLICE_DIR)/6_final.def $(SLICE_GDS)
	$(SIGNOFF_LOCK) signoff run signoff/vfpu_slice.toml -j $(THREADS) --out $(SIGNOFF_OUT)/vfpu_slice.full $(SIGNOFF_ARGS)

slack-slice: $(SLICE_DIR)/6_final.def
	signoff run signoff/vfpu_slice.toml -j $(THREADS) --only slack,electrical --out $(SIGNOFF_OUT)/vfpu_slice.slack

$(SLICE_DIR)/4_stitch.png: $(SLICE_DIR)/4_stitch.odb $(FLOW_DIR)/common/picture.tcl
	env $(slice_env) PICTURE_WIDTH=500 QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_DIR)/4_stitch.def PICTURE=$@ \
		$(PICTURE_EXE) -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1

$(SLICE_DIR)/6_final.png: $(SLICE_DIR)/6_final.odb $(FLOW_DIR)/common/picture.tcl
	env $(slice_env) PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_DIR)/6_final.def PICTURE=$@ \
		PICTURE_LAYERS="M2 M3 M4 M5" $(PICTURE_EXE) -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl \
		> $(SLICE_DIR)/logs/picture_route.log 2>&1

# Pictures for the run records, cut to 16 colours to stay small
slice-picture: $(SLICE_DIR)/4_stitch.png $(SLICE_DIR)/6_final.png
	magick $< -colors 16 PNG8:runs/slice_place.png
	magick $(SLICE_DIR)/6_final.png -colors 16 PNG8:runs/slice_route.png

# On a revision of the base floorplan (SLICE_BASE_FLOORPLAN) the check also compares outline,
# pins and macro places with the base, at CHECK_UTILIZATION; CHECK_DB_OVERRIDE checks another database
CHECK_UTILIZATION ?=
CHECK_DB_OVERRIDE ?=

check-floorplan: $(SLICE_DIR)/4_stitch.odb
	env $(slice_env) CHECK_DB=$(or $(CHECK_DB_OVERRIDE),$(SLICE_DIR)/4_stitch.odb) CHECK_UTILIZATION=$(CHECK_UTILIZATION) \
		$(OPENROAD_EXE) -no_init -exit scripts/check_floorplan.tcl

# Top, with the slices as blocks from the placed slice's abstract
place-top: $(TOP_DIR)/4_stitch.odb $(TOP_DIR)/4_stitch.png

# The slice's views come first, so that the top is synthesized against them
$(TOP_DIR)/1_floorplan.odb: $(SLICE_LEF) $(SLICE_LIB_SLOW) $(TOP_NETLIST) $(TOP_SDC) $(TOP_SETTINGS) $(TOP_BASE_FLOORPLAN) \
		$(FLOW_DIR)/top/floorplan.tcl $(FLOW_DIR)/top/pdn.tcl scripts/scan_swap.tcl
	$(call run_stage,$(top_env),netlist,$(FLOW_DIR)/top/floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log)

$(TOP_DIR)/2_scan_swap.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_SETTINGS) \
		$(FLOW_DIR)/common/scan_swap.tcl scripts/scan_swap.tcl
	$(call run_stage,$(top_env),$<,$(FLOW_DIR)/common/scan_swap.tcl,$(TOP_DIR)/logs/2_scan_swap.log)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_scan_swap.odb $(TOP_SETTINGS) $(FLOW_DIR)/top/place.tcl $(FLOW_DIR)/top/revision.tcl $(PRE_GLOBAL_PLACE_TCL)
	$(call run_stage,$(top_env),$<,$(FLOW_DIR)/top/place.tcl,$(TOP_DIR)/logs/3_place.log)

$(TOP_DIR)/4_stitch.odb: $(TOP_DIR)/3_place.odb $(TOP_SETTINGS) \
		$(FLOW_DIR)/top/stitch.tcl scripts/scan_stitch.tcl $(FLOW_DIR)/common/spares.tcl
	$(call run_stage,$(top_env),$<,$(FLOW_DIR)/top/stitch.tcl,$(TOP_DIR)/logs/4_stitch.log)

$(TOP_DIR)/4_stitch.png: $(TOP_DIR)/4_stitch.odb $(FLOW_DIR)/common/picture.tcl
	env $(top_env) PICTURE_WIDTH=2000 QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/4_stitch.def PICTURE=$@ \
		$(PICTURE_EXE) -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

top-picture: $(TOP_DIR)/4_stitch.png
	magick $< -colors 16 PNG8:runs/top_place.png

check-floorplan-top: $(TOP_DIR)/4_stitch.odb
	env $(top_env) CHECK_DB=$(or $(CHECK_DB_OVERRIDE),$(TOP_DIR)/4_stitch.odb) \
		$(OPENROAD_EXE) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a slice with a pin off its edge and a mirrored macro
check-floorplan-fault: $(SLICE_DIR)/4_stitch.odb
	env GOOD_DB=$< BAD_DB=$(SLICE_DIR)/fault.odb $(OPENROAD_EXE) -no_init -exit tests/faults/slice_moved_pin_and_macro.tcl
	env $(slice_env) CHECK_DB=$(SLICE_DIR)/fault.odb $(OPENROAD_EXE) -no_init -exit scripts/check_floorplan.tcl \
		> $(SLICE_DIR)/reports/check_fault.txt; status=$$?; cat $(SLICE_DIR)/reports/check_fault.txt; test $$status -ne 0
	grep -q "^FAIL pins" $(SLICE_DIR)/reports/check_fault.txt
	grep -q "^FAIL orientation" $(SLICE_DIR)/reports/check_fault.txt
	@echo "the floorplan check failed on the damaged slice, as it must"

# The check must fail on a slice with a spare cluster short of a cell and a spare input off its ties
check-floorplan-spare-fault: $(SLICE_DIR)/4_stitch.odb
	env GOOD_DB=$< BAD_DB=$(SLICE_DIR)/spare_fault.odb $(OPENROAD_EXE) -no_init -exit tests/faults/slice_spare_cluster_broken.tcl
	env $(slice_env) CHECK_DB=$(SLICE_DIR)/spare_fault.odb $(OPENROAD_EXE) -no_init -exit scripts/check_floorplan.tcl \
		> $(SLICE_DIR)/reports/check_spare_fault.txt; status=$$?; cat $(SLICE_DIR)/reports/check_spare_fault.txt; test $$status -ne 0
	grep -q "^FAIL spares: cluster 1_2 holds 14 of 15 cells" $(SLICE_DIR)/reports/check_spare_fault.txt
	grep -q "spare_2_1_inv0/A is not on its cluster's ties" $(SLICE_DIR)/reports/check_spare_fault.txt
	@echo "the floorplan check failed on the broken spare cluster, as it must"

# Flat timing of the top with its slices, each level on its own parasitics: the routed levels
# extracted at SS and FF, or the placed ones estimated at SS (FLAT_STAGE=4_stitch)
FLAT_DIR ?= $(PNR_DIR)/flat
FLAT_STAGE ?= 6_final
# The routed top that flat timing reads: the level's own, or a metal-only change of it
FLAT_TOP_DIR ?= $(TOP_DIR)
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/$(FLAT_STAGE).v
ifeq ($(FLAT_STAGE),4_stitch)
FLAT_TOP_SPEF := $(TOP_DIR)/4_stitch.spef
FLAT_SLICE_SPEF := $(SLICE_DIR)/4_stitch.spef
flat_env = CORNERS=slow CLOCK_TREE_BUILT=0 MACRO_LIBS="$(MACRO_LIBS)"
else
FLAT_TOP_SPEF := $(FLAT_TOP_DIR)/6_final.spef
FLAT_SLICE_SPEF := $(FLAT_DIR)/vfpu_slice.spef
flat_env = CORNERS="slow fast" CLOCK_TREE_BUILT=1 MACRO_LIBS="$(MACRO_LIBS)"
endif

$(SLICE_DIR)/4_stitch.spef: $(SLICE_DIR)/4_stitch.odb $(SLICE_SETTINGS) $(FLOW_DIR)/common/spef.tcl
	$(call run_stage,$(slice_env) SPEF_FILE=$@,$<,$(FLOW_DIR)/common/spef.tcl,$(SLICE_DIR)/logs/5_spef.log)

$(TOP_DIR)/4_stitch.spef: $(TOP_DIR)/4_stitch.odb $(TOP_SETTINGS) $(FLOW_DIR)/common/spef.tcl
	$(call run_stage,$(top_env) SPEF_FILE=$@,$<,$(FLOW_DIR)/common/spef.tcl,$(TOP_DIR)/logs/5_spef.log)

$(FLAT_DIR)/vfpu_slice.spef: $(SLICE_DIR)/6_final.odb $(SLICE_SETTINGS) $(FLOW_DIR)/common/spef.tcl
	$(call run_stage,$(slice_env) SPEF_FILE=$@ RESULTS_DIR=$(FLAT_DIR)/slice REPORTS_DIR=$(FLAT_DIR)/slice,$<,$(FLOW_DIR)/common/spef.tcl,$(FLAT_DIR)/slice_spef.log)

flat-timing: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
	mkdir -p $(FLAT_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) $(flat_env) SDC_FILE=$(TOP_SDC) MODE=func \
		TOP_NETLIST=$(FLAT_TOP_DIR)/$(FLAT_STAGE).v SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
		TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF) REPORTS_DIR=$(FLAT_DIR) \
		$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit -log $(FLAT_DIR)/flat_timing.log scripts/flat_timing.tcl

# The same in scan shift mode: hold across the boundary and the overall slack
TOP_SHIFT_SDC ?= constraints/vfpu.shift.sdc
flat-timing-shift: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
	mkdir -p $(FLAT_DIR)/shift
	env PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) $(flat_env) SDC_FILE=$(TOP_SHIFT_SDC) MODE=shift \
		TOP_NETLIST=$(FLAT_TOP_DIR)/$(FLAT_STAGE).v SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
		TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF) REPORTS_DIR=$(FLAT_DIR)/shift \
		$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit -log $(FLAT_DIR)/shift/flat_timing.log scripts/flat_timing.tcl

# The flat timing must fail without the slice's netlist
# The flow's reader of the ports held by case analysis must refuse a file it cannot take
held-ports-fault:
	bash tests/faults/held_ports_unread.sh

flat-timing-fault: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
	bash tests/faults/flat_timing_without_slice.sh $(MAKE) -f flow/flow.mk OPENROAD_EXE=$(OPENROAD_EXE) \
		NUM_CORES=$(NUM_CORES) PNR_DIR=$(PNR_DIR) PRE_GLOBAL_PLACE_TCL=$(PRE_GLOBAL_PLACE_TCL)

# Top behind placement: clock trees, routing, fill, ECO and GDS. The slices enter by their timing
# view at each corner and, for the GDS, by their own layout.
TOP_CORNERS ?= slow fast
TOP_PRE_REPAIR_TCL ?= $(PRE_REPAIR_TCL)
TOP_VIEWS := $(TOP_DIR)/views
top_tree_env = $(top_env) CORNERS="$(TOP_CORNERS)" MACRO_LIBS="$(MACRO_LIBS) $(TOP_VIEWS)/vfpu_slice_slow.lib" \
	SLICE_LIB_SLOW=$(TOP_VIEWS)/vfpu_slice_slow.lib SLICE_LIB_FAST=$(TOP_VIEWS)/vfpu_slice_fast.lib \
	PRE_REPAIR_TCL=$(TOP_PRE_REPAIR_TCL)
top_built_env = $(top_tree_env) CLOCK_TREE_BUILT=1
TOP_STAGE_SETTINGS := $(TOP_SETTINGS) $(addprefix $(FLOW_DIR)/top/,clock.tcl figures.tcl repair.tcl) $(TOP_PRE_REPAIR_TCL) \
	$(TOP_VIEWS)/vfpu_slice_slow.lib $(TOP_VIEWS)/vfpu_slice_fast.lib

# The slice's views for the top's tree, balanced to the slice's mean register arrival
$(TOP_VIEWS)/vfpu_slice_slow.lib: $(SLICE_LIB_SLOW) $(wildcard $(SLICE_DIR)/reports/insertion_slow.txt) $(FLOW_DIR)/top/slice_view.tcl
	mkdir -p $(@D) && tclsh $(FLOW_DIR)/top/slice_view.tcl $< $(SLICE_DIR)/reports/insertion_slow.txt $@ | tee $(@D)/slow.txt

$(TOP_VIEWS)/vfpu_slice_fast.lib: $(SLICE_LIB_FAST) $(wildcard $(SLICE_DIR)/reports/insertion_fast.txt) $(FLOW_DIR)/top/slice_view.tcl
	mkdir -p $(@D) && tclsh $(FLOW_DIR)/top/slice_view.tcl $< $(SLICE_DIR)/reports/insertion_fast.txt $@ | tee $(@D)/fast.txt

.PHONY: cts-top route-top gds-top signoff-top

cts-top: $(TOP_DIR)/5_cts.odb

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/4_stitch.odb $(TOP_STAGE_SETTINGS) $(FLOW_DIR)/top/cts.tcl
	$(call run_stage,$(top_tree_env),$<,$(FLOW_DIR)/top/cts.tcl,$(TOP_DIR)/logs/5_cts.log)

$(TOP_DIR)/6_1_grt.odb: $(TOP_DIR)/5_cts.odb $(TOP_STAGE_SETTINGS) $(FLOW_DIR)/top/global_route.tcl
	$(call run_stage,$(top_built_env),$<,$(FLOW_DIR)/top/global_route.tcl,$(TOP_DIR)/logs/6_1_grt.log)

$(TOP_DIR)/6_2_route.odb: $(TOP_DIR)/6_1_grt.odb $(TOP_STAGE_SETTINGS) $(FLOW_DIR)/top/route.tcl
	$(call run_stage,$(top_built_env),$<,$(FLOW_DIR)/top/route.tcl,$(TOP_DIR)/logs/6_2_route.log)

$(TOP_DIR)/6_3_fill.odb: $(TOP_DIR)/6_2_route.odb $(TOP_SETTINGS) $(FLOW_DIR)/top/fill.tcl
	$(call run_stage,$(top_env),$<,$(FLOW_DIR)/top/fill.tcl,$(TOP_DIR)/logs/6_3_fill.log)

$(TOP_DIR)/6_4_eco.odb: $(TOP_DIR)/6_3_fill.odb $(TOP_STAGE_SETTINGS) $(FLOW_DIR)/top/eco.tcl
	$(call run_stage,$(top_built_env),$<,$(FLOW_DIR)/top/eco.tcl,$(TOP_DIR)/logs/6_4_eco.log)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.spef &: $(TOP_DIR)/6_4_eco.odb $(TOP_STAGE_SETTINGS) \
		$(FLOW_DIR)/top/final.tcl $(FLOW_DIR)/top/bumps.tcl
	$(call run_stage,$(top_built_env),$<,$(FLOW_DIR)/top/final.tcl,$(TOP_DIR)/logs/6_final.log)

route-top: $(TOP_DIR)/6_final.odb

# GDS of the top: the kit's cells and each slice's own layout merged into the routed DEF. The
# reader takes LEF paths from the DEF's folder, so they are given whole; a slice it cannot find
# would stand as an empty cell, and the mirrored row would be placed a slice height too low.
TOP_GDS := $(TOP_DIR)/6_final.gds

gds-top: $(TOP_GDS)

$(TOP_GDS): $(TOP_DIR)/6_final.def $(SLICE_GDS) $(FLOW_DIR)/common/gds.py
	$(GDS_EXE) $(FLOW_DIR)/common/gds.py --def $(TOP_DIR)/6_final.def --top vfpu \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(abspath $(KIT_LEFS) $(MACRO_LEFS) $(SLICE_LEF)) --gds $(KIT_GDS) $(SLICE_GDS) \
		--abstract 'fakeregfile_.*' --out $@ > $(TOP_DIR)/logs/6_gds.log 2>&1 || { cat $(TOP_DIR)/logs/6_gds.log; exit 1; }
	tail -n 2 $(TOP_DIR)/logs/6_gds.log

# Picture of the routed top for the run records: cells, and the wires of M4 to M7
$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.def $(FLOW_DIR)/common/picture.tcl
	env $(top_env) PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/6_final.def PICTURE=$@ \
		PICTURE_LAYERS="M4 M5 M6 M7" $(PICTURE_EXE) -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl \
		> $(TOP_DIR)/logs/picture_route.log 2>&1

top-route-picture: $(TOP_DIR)/6_final.png
	magick $< -resize 1000x -colors 16 PNG8:runs/top_route.png

# Feed points of the bumps for sign-off's drop analysis, from the routed top's straps
POWER_SOURCES ?= signoff/vfpu.power.toml

power-sources-top: $(TOP_DIR)/6_final.odb
	cp $(TOP_DIR)/reports/6_final.power_sources.toml $(POWER_SOURCES)

# The committed feed points must be those of the routed top
check-power-sources-top: $(TOP_DIR)/6_final.odb
	cmp $(TOP_DIR)/reports/6_final.power_sources.toml $(POWER_SOURCES) || \
		{ echo "$(POWER_SOURCES) differs from the routed top's bumps: make power-sources-top"; exit 1; }

# Sign-off of the routed top, once the slice's own whole run has passed through. Whole runs wait
# for each other on the lock; slack-top checks timing alone, for use between layouts.
signoff-top: $(TOP_DIR)/6_final.def $(TOP_GDS)
	$(SIGNOFF_LOCK) signoff run signoff/vfpu.toml -j $(THREADS) --out $(SIGNOFF_OUT)/vfpu.full

slack-top: $(TOP_DIR)/6_final.def
	signoff run signoff/vfpu.toml -j $(THREADS) --only slack,electrical --out $(SIGNOFF_OUT)/vfpu.slack

.PHONY: top-route-picture slack-top power-sources-top check-power-sources-top

# Hand-off views of a revision
include $(FLOW_DIR)/handoff.mk
