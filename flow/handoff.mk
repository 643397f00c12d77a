# Hand-off views of one revision, built from its routed layouts

# The base revision's layouts lie in build/pnr, a later revision's in a folder of its own below it
HANDOFF_REVISION ?= $(if $(filter build/pnr build/pnr/,$(PNR_DIR)),base,$(notdir $(PNR_DIR)))
HANDOFF_ROOT ?= build/handoff
HANDOFF_DIR := $(HANDOFF_ROOT)/$(HANDOFF_REVISION)
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS := vfpu_slice vfpu
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
handoff_corner_SS := slow
handoff_corner_TT := typical
handoff_corner_FF := fast

# A speed grade's constraints carry its suffix (constraints/vfpu_1ghz.func.sdc), the base's none
HANDOFF_SDC_SUFFIX ?=
# $(1) level, $(2) mode
handoff_sdc = constraints/$(1)$(HANDOFF_SDC_SUFFIX).$(2).sdc

# The layouts are named by their full paths, which no rule of the layout flow matches. The
# hand-off then takes each layout as it stands and never starts a layout stage, even where a
# setting looks newer, and a missing layout stops it. An order-only prerequisite would not do,
# because make still rebuilds such a file when its own prerequisites are newer.
handoff_layout_vfpu_slice := $(abspath $(SLICE_DIR))
# A metal-only change of the top lies in a folder of its own (HANDOFF_TOP_DIR)
handoff_layout_vfpu := $(abspath $(or $(HANDOFF_TOP_DIR),$(TOP_DIR)))
handoff_level_vfpu_slice := slice
handoff_level_vfpu := top
handoff_lefs_vfpu_slice := $(MACRO_LEFS)
handoff_lefs_vfpu := $(MACRO_LEFS) $(handoff_layout_vfpu_slice)/vfpu_slice.lef
handoff_settings_vfpu_slice := $(SLICE_SETTINGS)
handoff_settings_vfpu := $(TOP_SETTINGS)

# The top takes each slice by the slice's own timing view of the same corner
# $(1) level, $(2) corner
handoff_libs = $(MACRO_LIBS) $(if $(filter vfpu,$(1)),$(handoff_layout_vfpu_slice)/vfpu_slice_$(handoff_corner_$(2)).lib)
handoff_inputs = $(handoff_layout_$(1))/6_final.odb $(handoff_lefs_$(1)) $(call handoff_libs,$(1),$(2)) $(handoff_settings_$(1))

handoff_env = FLOW_DIR=$(FLOW_DIR) SCRIPTS_DIR=scripts PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(HANDOFF_THREADS) \
	LEVEL=$(handoff_level_$(1)) DESIGN_NAME=$(1) CORNERS=$(handoff_corner_$(2)) \
	MACRO_LEFS="$(handoff_lefs_$(1))" MACRO_LIBS="$(call handoff_libs,$(1),$(2))" \
	RESULTS_DIR=$(HANDOFF_DIR)/work REPORTS_DIR=$(HANDOFF_DIR)/work SPEF_FILE=$(HANDOFF_DIR)/spef/$(1).$(2).spef

# One session, with its log and its wall time
# $(1) environment, $(2) stage input, $(3) script, $(4) log
run_handoff = mkdir -p $(@D) $(dir $(4)) && start=$$(date +%s.%N) && \
	{ env $(1) STAGE_INPUT=$(2) $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit -log $(4) $(3) > /dev/null \
	|| { tail -n 20 $(4); exit 1; }; } && \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-32s %7.1f s\n", "$(notdir $(basename $(4)))", end - start }' \
	> $(basename $(4)).time

.PHONY: handoff handoff-fault

handoff: $(HANDOFF_DIR)/README.txt

# Merged layout and netlists, as routed
$(HANDOFF_DIR)/gds/vfpu.gds: $(handoff_layout_vfpu)/6_final.gds
	mkdir -p $(@D) && cp $< $@

$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF_DIR)/netlist/$(level).v: $(handoff_layout_$(level))/6_final.v ; \
	mkdir -p $$(@D) && cp $$< $$@))

# Parasitics, one corner a session, and each mode's SDC at that corner, written from the
# constraints as loaded on those parasitics and then read back on the netlist in a fresh session
# $(1) level, $(2) corner
define handoff_corner_rules
$(HANDOFF_DIR)/spef/$(1).$(2).spef: $(call handoff_inputs,$(1),$(2)) $(call handoff_sdc,$(1),func) $(FLOW_DIR)/common/spef.tcl
	$$(call run_handoff,$$(call handoff_env,$(1),$(2)) SDC_FILE=$(call handoff_sdc,$(1),func),$(handoff_layout_$(1))/6_final.odb,$(FLOW_DIR)/common/spef.tcl,$(HANDOFF_DIR)/logs/$(1).$(2).spef.log)
endef

# $(1) level, $(2) corner, $(3) mode
define handoff_mode_rules
$(HANDOFF_DIR)/sdc/$(1).$(3).$(2).sdc: $(call handoff_inputs,$(1),$(2)) $(HANDOFF_DIR)/spef/$(1).$(2).spef $(call handoff_sdc,$(1),$(3)) \
		$(FLOW_DIR)/common/handoff_sdc.tcl $(FLOW_DIR)/common/constraint_set.tcl
	$$(call run_handoff,$$(call handoff_env,$(1),$(2)) SDC_FILE=$(call handoff_sdc,$(1),$(3)) HANDOFF_MODE=$(3) \
		HANDOFF_SDC=$$@ CONSTRAINT_SET=$(HANDOFF_DIR)/work/$(1).$(3).$(2).set,$(handoff_layout_$(1))/6_final.odb,$(FLOW_DIR)/common/handoff_sdc.tcl,$(HANDOFF_DIR)/logs/$(1).$(3).$(2).sdc.log)

$(HANDOFF_DIR)/checks/$(1).$(3).$(2).txt: $(HANDOFF_DIR)/sdc/$(1).$(3).$(2).sdc $(HANDOFF_DIR)/netlist/$(1).v \
		$(FLOW_DIR)/common/handoff_sdc_check.tcl
	$$(call run_handoff,$$(call handoff_env,$(1),$(2)) SDC_FILE=$$< CLOCK_TREE_BUILT=1 NETLIST=$(HANDOFF_DIR)/netlist/$(1).v \
		CONSTRAINT_SET=$(HANDOFF_DIR)/work/$(1).$(3).$(2).set READBACK=$(HANDOFF_DIR)/work/$(1).$(3).$(2).readback,netlist,$(FLOW_DIR)/common/handoff_sdc_check.tcl,$(HANDOFF_DIR)/logs/$(1).$(3).$(2).check.log)
	grep -h "^PASS\|^Hand-off: .* slack" $(HANDOFF_DIR)/logs/$(1).$(3).$(2).check.log > $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(level),$(corner))) \
	$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(level),$(corner),$(mode))))))

# The unit's timing view at each corner, one corner a session, from the func SDC without drivers on
# the ports; the SS session writes the abstract too
# $(1) corner
define handoff_unit_rules
$(HANDOFF_DIR)/lib/vfpu.$(1).lib $(if $(filter SS,$(1)),$(HANDOFF_DIR)/lef/vfpu.lef) &: $(call handoff_inputs,vfpu,$(1)) \
		$(HANDOFF_DIR)/spef/vfpu.$(1).spef $(call handoff_sdc,vfpu,func) $(FLOW_DIR)/top/unit_views.tcl
	mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib
	$$(call run_handoff,$$(call handoff_env,vfpu,$(1)) SDC_FILE=$(call handoff_sdc,vfpu,func) PORT_DRIVERS=0 \
		UNIT_LIB=$(HANDOFF_DIR)/lib/vfpu.$(1).lib UNIT_LEF=$(if $(filter SS,$(1)),$(HANDOFF_DIR)/lef/vfpu.lef),$(handoff_layout_vfpu)/6_final.odb,$(FLOW_DIR)/top/unit_views.tcl,$(HANDOFF_DIR)/logs/vfpu.$(1).views.log)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_unit_rules,$(corner))))

# Pins of the LEF, each Liberty and the netlist, clock-to-output falling from SS to FF, and the
# slices' own layout in the merged GDS
HANDOFF_UNIT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/vfpu.$(corner).lib)
handoff_check_views = python3 scripts/check_views.py --netlist $(HANDOFF_DIR)/netlist/vfpu.v --module vfpu

$(HANDOFF_DIR)/checks/views.txt: $(HANDOFF_DIR)/gds/vfpu.gds $(HANDOFF_DIR)/lef/vfpu.lef $(HANDOFF_UNIT_LIBS) \
		$(HANDOFF_DIR)/netlist/vfpu.v scripts/check_views.py
	mkdir -p $(@D)
	$(handoff_check_views) --lef $(HANDOFF_DIR)/lef/vfpu.lef --liberty $(HANDOFF_UNIT_LIBS) --slow-to-fast \
		--gds $(HANDOFF_DIR)/gds/vfpu.gds --block vfpu_slice | tee $@.new
	mv $@.new $@

HANDOFF_SDC_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/checks/$(level).$(mode).$(corner).txt)))
HANDOFF_SPEFS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level).$(corner).spef))

define handoff_readme
Hand-off views of vfpu, revision $(HANDOFF_REVISION)

These views were built by make handoff from the routed layouts in $(PNR_DIR)$(if $(HANDOFF_TOP_DIR), and the top in $(HANDOFF_TOP_DIR)), the top vfpu
with its eight hardened slices vfpu_slice. Times are in ps and capacitances in fF. The corners
are those of the kit's Liberty (SS, TT and FF, LVT and SLVT cells). The register-file macro
fakeregfile_64x64 has a typical view only, which serves at every corner, TT included, under
the SDC's derate of 10% on it. It stands inside the slices, so the unit's views take it through
the slices' own views.

| File | Corner | View and how it was made |
| --- | --- | --- |
| gds/vfpu.gds | | Merged layout of the unit, a copy of the top's 6_final.gds. The cell vfpu_slice holds the slices' own layout. The register files have no layout of their own: their cells hold their LEF pins on metal, which the DSP replaces with the real macro. |
| netlist/vfpu.v | | Scan-inserted netlist of the top as routed (6_final.v). Slices are instances of vfpu_slice. Fill and tap cells are included. |
| netlist/vfpu_slice.v | | Scan-inserted netlist of the slice as routed (6_final.v). |
| spef/LEVEL.CORNER.spef | SS, TT, FF | Parasitics of each routed level on its own, extracted from the routed database with the kit's extraction rules, one corner a session. The kit has one set of rules for every corner, and the files differ only in rounding and in how a few nets are split into nodes. |
| sdc/LEVEL.MODE.CORNER.sdc | SS, TT, FF | Constraints of each level in the func and shift modes, the slice as it stands alone. Written from the constraints as loaded on the routed layout with that corner's parasitics, they source no file. Port delays that counted from a register's clock pin are plain delays against the clock, with that pin's latency at the corner added, so each corner has its own file. |
| lef/vfpu.lef | | Abstract of the unit for the DSP top, written from the routed top with its occupied layers blocked. |
| lib/vfpu.CORNER.lib | SS, TT, FF | Timing view of the unit, written from the routed top on its extracted parasitics, with the slices' own views of the same corner, from the func SDC without drivers on the ports, one corner a session. |

The SDC files carry no reconvergence credit on the clock path that a resolved reference pin
shared with a register, so paths to the outputs time a little pessimistic against them. Each
check below gives the worst slacks with that credit, as loaded and as read back.

Each SDC was read back into a fresh session on the netlist and that corner's parasitics. It
gave the same clocks, port arrivals and required times, and the same required time, arrival and
slack at every endpoint (within 0.01 ps, reconvergence credit off), and it wrote back the same
statements. The pins of the LEF, each Liberty and the netlist were compared by name, bus width
and direction, the clock-to-output delays of the Liberty views must fall from SS to FF, and the
merged layout must place the slices' own layout once for each slice of the netlist.

The folders checks, logs and work hold the checks' results, the session logs and wall times,
and the constraints as first written.
endef

$(HANDOFF_DIR)/README.txt: private export HANDOFF_README = $(handoff_readme)
$(HANDOFF_DIR)/README.txt: $(HANDOFF_DIR)/checks/views.txt $(HANDOFF_SDC_CHECKS) $(HANDOFF_SPEFS) \
		$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/netlist/$(level).v) $(FLOW_DIR)/handoff.mk
	{ printf '%s\n\nChecks\n\n' "$$HANDOFF_README"; cat $(HANDOFF_DIR)/checks/views.txt; \
		for check in $(HANDOFF_SDC_CHECKS); do echo "$$(basename $$check .txt):"; sed 's/^/  /' $$check; done; \
		for level in $(HANDOFF_LEVELS); do \
			paste $(foreach corner,$(HANDOFF_CORNERS),<(grep '^\*D_NET' $(HANDOFF_DIR)/spef/$$level.$(corner).spef)) \
			| awk -v level=$$level '$$3 != $$6 || $$3 != $$9 { differ++ } END { printf "spef/%s: %d nets, total capacitance at SS, TT and FF differs on %d\n", level, NR, differ }'; \
		done; \
		printf '\nWall time of each session\n\n'; cat $(HANDOFF_DIR)/logs/*.time; } > $@.new
	mv $@.new $@

# The view check must fail on a LEF without one pin, on a fast view that is the slow one and on a
# block with no layout of its own (the register file), and the read-back on an SDC with one
# input delay moved by 5 ps
HANDOFF_FAULT_DIR := $(HANDOFF_DIR)/fault
HANDOFF_FAULT_PIN ?= op_valid

handoff-fault: $(HANDOFF_DIR)/checks/views.txt $(HANDOFF_DIR)/checks/vfpu_slice.func.SS.txt
	mkdir -p $(HANDOFF_FAULT_DIR)
	awk '$$1 == "PIN" && $$2 == "$(HANDOFF_FAULT_PIN)" { skip = 1 } !skip { print } skip && $$1 == "END" && $$2 == "$(HANDOFF_FAULT_PIN)" { skip = 0 }' \
		$(HANDOFF_DIR)/lef/vfpu.lef > $(HANDOFF_FAULT_DIR)/vfpu.lef
	$(handoff_check_views) --lef $(HANDOFF_FAULT_DIR)/vfpu.lef > $(HANDOFF_FAULT_DIR)/pin.txt; \
		status=$$?; cat $(HANDOFF_FAULT_DIR)/pin.txt; test $$status -ne 0
	grep -q "^FAIL pins vfpu.lef: 1 differences from the netlist, missing $(HANDOFF_FAULT_PIN) " $(HANDOFF_FAULT_DIR)/pin.txt
	$(handoff_check_views) --liberty $(HANDOFF_DIR)/lib/vfpu.SS.lib $(HANDOFF_DIR)/lib/vfpu.TT.lib $(HANDOFF_DIR)/lib/vfpu.SS.lib \
		--slow-to-fast > $(HANDOFF_FAULT_DIR)/corners.txt; status=$$?; cat $(HANDOFF_FAULT_DIR)/corners.txt; test $$status -ne 0
	grep -q "^FAIL clock_to_output" $(HANDOFF_FAULT_DIR)/corners.txt
	$(handoff_check_views) --gds $(HANDOFF_DIR)/gds/vfpu.gds --block fakeregfile_64x64 > $(HANDOFF_FAULT_DIR)/layout.txt; \
		status=$$?; cat $(HANDOFF_FAULT_DIR)/layout.txt; test $$status -ne 0
	grep -q "^FAIL layout: fakeregfile_64x64" $(HANDOFF_FAULT_DIR)/layout.txt
	awk '!moved && /^set_input_delay .* -max / { $$2 = sprintf("%.6f", $$2 + 5); moved = 1 } { print }' \
		$(HANDOFF_DIR)/sdc/vfpu_slice.func.SS.sdc > $(HANDOFF_FAULT_DIR)/vfpu_slice.func.SS.sdc
	env $(call handoff_env,vfpu_slice,SS) STAGE_INPUT=netlist SDC_FILE=$(HANDOFF_FAULT_DIR)/vfpu_slice.func.SS.sdc \
		CLOCK_TREE_BUILT=1 NETLIST=$(HANDOFF_DIR)/netlist/vfpu_slice.v CONSTRAINT_SET=$(HANDOFF_DIR)/work/vfpu_slice.func.SS.set \
		READBACK=$(HANDOFF_FAULT_DIR)/vfpu_slice.func.SS.readback $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit \
		-log $(HANDOFF_FAULT_DIR)/sdc.log $(FLOW_DIR)/common/handoff_sdc_check.tcl > /dev/null; \
		status=$$?; grep -A3 "^FAIL" $(HANDOFF_FAULT_DIR)/sdc.log; test $$status -ne 0
	grep -q "^FAIL constraints vfpu_slice.func.SS.sdc" $(HANDOFF_FAULT_DIR)/sdc.log
	@echo "the view check and the SDC read-back failed on the damaged views, as they must"
