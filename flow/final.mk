# Final revision layout: the base's scripts on the final slice netlist, on the base floorplan. The
# slice takes its outline, pins and register-file places from the base slice's database, the top
# its outline, pins and slice places from the base top's; everything else is placed, clocked and
# routed afresh. The top's RTL differs from the base's only in the revision bit of its REVISION
# register; it is synthesized from the final's copy against the final slice's views in a folder of
# its own.

FINAL_PNR_DIR := $(BUILD)/pnr/final
FINAL_SLICE_FLOORPLAN := $(FINAL_PNR_DIR)/base_slice_floorplan.tcl
FINAL_TOP_FLOORPLAN := $(FINAL_PNR_DIR)/base_top_floorplan.tcl
FINAL_TOP_NETLIST := $(FINAL_PNR_DIR)/vfpu_netlist.v
# The final slice's power at TT from its own sign-off run, for the top's drop analysis
FINAL_SLICE_POWER_MW := 23.6
FINAL_SYNTH_TOP := $(BUILD)/final/synth/vfpu
# Every make of the final revision's layouts and checks runs with these, so that none of its
# rules points at the base's netlists or rebuilds them against the final slice's views
final_vars = PNR_DIR=$(FINAL_PNR_DIR) SLICE_NETLIST=$(FINAL_SYNTH_SLICE)/netlist.v \
	TOP_NETLIST=$(FINAL_TOP_NETLIST) SLICE_BASE_FLOORPLAN=$(FINAL_SLICE_FLOORPLAN) TOP_BASE_FLOORPLAN=$(FINAL_TOP_FLOORPLAN) \
	SLICE_POWER_MW=$(FINAL_SLICE_POWER_MW) POWER_SOURCES=signoff/vfpu_final.power.toml
final_flow = $(MAKE) --no-print-directory $(final_vars)

.PHONY: final-layout-slice final-layout-top final-check-floorplan final-check-floorplan-fault final-power-sources final-check-power-sources

# The inputs that the final's layouts take from the base are made only by the base's make: inside
# the final's (PNR_DIR at the final's folder) these rules would point at the final's own databases.
# Each is replaced only when its content changes, so that a rebuilt but equal base rebuilds no
# layout of the final.
ifneq ($(PNR_DIR),$(FINAL_PNR_DIR))
$(FINAL_SLICE_FLOORPLAN): $(PNR_DIR)/vfpu_slice/1_floorplan.odb flow/common/base_floorplan.tcl
	mkdir -p $(@D)
	env BASE_DB=$< BASE_FLOORPLAN=$@.new $(OPENROAD_EXE) -no_init -exit flow/common/base_floorplan.tcl
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FINAL_TOP_FLOORPLAN): $(PNR_DIR)/vfpu/1_floorplan.odb flow/common/base_floorplan.tcl
	mkdir -p $(@D)
	env BASE_DB=$< BASE_FLOORPLAN=$@.new $(OPENROAD_EXE) -no_init -exit flow/common/base_floorplan.tcl
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The final's top RTL synthesized against the final slice's views into its own folder, and copied
# only when its content changes, so that an unchanged netlist rebuilds no layout
$(FINAL_TOP_NETLIST): final-layout-slice FORCE
	$(final_flow) SYNTH_TOP=$(FINAL_SYNTH_TOP) TOP_RTL="$(call json_list,designs/vfpu_final.json,files)" \
		RTL_HEADERS="$$(echo $(FINAL_SRC)/rtl/*.vh)" synth-top
	mkdir -p $(@D)
	cmp -s $(FINAL_SYNTH_TOP)/netlist.v $@ || cp $(FINAL_SYNTH_TOP)/netlist.v $@
endif

final-layout-slice: final-synth $(FINAL_SLICE_FLOORPLAN)
	$(final_flow) gds-slice views-slice

final-layout-top: final-layout-slice $(FINAL_TOP_FLOORPLAN) $(FINAL_TOP_NETLIST)
	$(final_flow) gds-top

# Outline, pins and register-file places of the placed final slice against the base, at the
# final utilization target
FINAL_UTILIZATION := 0.54

final-check-floorplan: $(FINAL_SLICE_FLOORPLAN) $(FINAL_TOP_FLOORPLAN)
	$(final_flow) check-floorplan CHECK_UTILIZATION=$(FINAL_UTILIZATION)
	$(final_flow) check-floorplan-top

# The comparison must fail on a final slice with one register file moved a strap step west
final-check-floorplan-fault: $(FINAL_SLICE_FLOORPLAN)
	env GOOD_DB=$(FINAL_PNR_DIR)/vfpu_slice/4_stitch.odb BAD_DB=$(FINAL_PNR_DIR)/vfpu_slice/moved_macro.odb \
		$(OPENROAD_EXE) -no_init -exit tests/faults/slice_moved_macro.tcl
	$(final_flow) check-floorplan CHECK_UTILIZATION=$(FINAL_UTILIZATION) CHECK_DB_OVERRIDE=$(FINAL_PNR_DIR)/vfpu_slice/moved_macro.odb > $(FINAL_PNR_DIR)/check_moved_macro.txt; \
		status=$$?; cat $(FINAL_PNR_DIR)/check_moved_macro.txt; test $$status -ne 0
	grep -q "^FAIL base_places" $(FINAL_PNR_DIR)/check_moved_macro.txt
	@echo "the floorplan check failed on the moved register file, as it must"

# Feed points of the final top for sign-off, and their check against the routed top
final-power-sources:
	$(final_flow) power-sources-top

final-check-power-sources:
	$(final_flow) check-power-sources-top
