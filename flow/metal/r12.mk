# Release 1.2: the metal-only change on the rebuilt 1.1 tops of both revisions. Each changed top is
# written to a folder of its own under R12_PNR, and the rebuilt 1.1 top stays where it is, as the
# start of the change and the reference of the frozen checks and of the mask report.

R12_PNR := $(BUILD)/pnr/r12
METAL_STEP := 1
R12_LEVEL = $(if $(filter $(FINAL_PNR_DIR),$(PNR_DIR)),vfpu_final,vfpu)
R12_TOP = $(R12_PNR)/$(R12_LEVEL)
R12_BASE_LAYERS := $(R12_PNR)/base_layers.txt
r12_env = $(flow_env) LEVEL=top MACRO_LEFS="$(MACRO_LEFS) $(SLICE_LEF)" RESULTS_DIR=$(R12_TOP) REPORTS_DIR=$(R12_TOP)/reports

.PHONY: r12-base-layers r12-layout r12-top r12-synth r12-mask-reports

# The change starts only from rebuilds of all four 1.1 levels that match the committed record.
# Only the base's make has this rule: inside the final's, PNR_DIR points at the final's levels.
ifneq ($(PNR_DIR),$(FINAL_PNR_DIR))
$(R12_BASE_LAYERS): $(SLICE_DIR)/6_final.def $(TOP_DIR)/6_final.def $(FINAL_PNR_DIR)/vfpu_slice/6_final.def \
		$(FINAL_PNR_DIR)/vfpu/6_final.def $(wildcard signoff/base_layers/*.txt) scripts/base_layers.py
	mkdir -p $(@D)
	rm -f $@
	$(MAKE) --no-print-directory check-base-layers > $@.new 2>&1 || { cat $@.new; echo "a 1.1 level differs from its record: no change is made"; exit 1; }
	grep "^PASS base_layers" $@.new | tee $@
	test "$$(grep -c '^PASS base_layers' $@)" -eq 4
	rm $@.new
endif

r12-base-layers: $(R12_BASE_LAYERS)

# The change on one top, in the revision whose make this is
$(R12_TOP)/patched.def $(R12_TOP)/scratch.def $(R12_TOP)/changed_nets.txt &: $(TOP_DIR)/6_final.def $(R12_BASE_LAYERS) \
		$(SLICE_LEF) flow/metal/change.tcl flow/metal/route_changed.tcl $(FLOW_DIR)/top/setup.tcl
	rm -rf $(R12_TOP)
	mkdir -p $(R12_TOP)/logs
	env $(r12_env) REFERENCE_DEF=$(TOP_DIR)/6_final.def METAL_STEP=$(METAL_STEP) \
		$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit -log $(R12_TOP)/logs/change.log flow/metal/change.tcl > /dev/null
	cat $(R12_TOP)/reports/change.txt

$(R12_TOP)/6_final.def: $(R12_TOP)/scratch.def flow/metal/splice.py
	python3 flow/metal/splice.py --reference $(TOP_DIR)/6_final.def --patched $(R12_TOP)/patched.def \
		--scratch $(R12_TOP)/scratch.def --changed $(R12_TOP)/changed_nets.txt --out $@.new --report $(R12_TOP)/reports/wires.txt
	mv $@.new $@

# Database, netlist and spare report, then the parasitics and the timing of the changed endpoints.
# The chains are the 1.1 top's, since the change joins no flop to them.
$(R12_TOP)/6_final.odb $(R12_TOP)/6_final.v &: $(R12_TOP)/6_final.def flow/metal/finish.tcl
	env $(r12_env) $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit -log $(R12_TOP)/logs/finish.log flow/metal/finish.tcl > /dev/null
	cp $(TOP_DIR)/reports/scan_chains.txt $(R12_TOP)/reports/scan_chains.txt
	cat $(R12_TOP)/reports/spares.txt

r12_timing_env = $(top_built_env) CHANGED_NETS=$(R12_TOP)/changed_nets.txt

$(R12_TOP)/6_final.spef: $(R12_TOP)/6_final.odb flow/metal/timing.tcl $(TOP_STAGE_SETTINGS)
	$(call run_stage,$(r12_timing_env) RESULTS_DIR=$(R12_TOP) REPORTS_DIR=$(R12_TOP)/reports,$<,flow/metal/timing.tcl,$(R12_TOP)/logs/timing.log) > /dev/null
	$(call run_stage,$(r12_timing_env) RESULTS_DIR=$(R12_TOP)/reference REPORTS_DIR=$(R12_TOP)/reference,$(TOP_DIR)/6_final.odb,flow/metal/timing.tcl,$(R12_TOP)/logs/timing_reference.log) > /dev/null
	paste -d '\n' $(R12_TOP)/reference/change_timing.txt $(R12_TOP)/reports/change_timing.txt | \
		awk 'NR % 2 { print "1.1 " $$0; next } { print "1.2 " $$0 }' | tee $(R12_TOP)/reports/change_timing_against_1.1.txt

$(R12_TOP)/6_final.gds: $(R12_TOP)/6_final.def $(SLICE_GDS) $(FLOW_DIR)/common/gds.py
	$(GDS_EXE) $(FLOW_DIR)/common/gds.py --def $(R12_TOP)/6_final.def --top vfpu \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(abspath $(KIT_LEFS) $(MACRO_LEFS) $(SLICE_LEF)) --gds $(KIT_GDS) $(SLICE_GDS) \
		--abstract 'fakeregfile_.*' --out $@ > $(R12_TOP)/logs/gds.log 2>&1 || { cat $(R12_TOP)/logs/gds.log; exit 1; }
	tail -n 2 $(R12_TOP)/logs/gds.log

r12-top: $(R12_TOP)/6_final.gds $(R12_TOP)/6_final.spef

# Both tops: the base's here, the final's in the final's make
r12-layout: $(R12_BASE_LAYERS)
	$(MAKE) --no-print-directory r12-top
	$(final_flow) r12-top

# The 1.2 top RTL of each revision, synthesized against its slice's views, for equivalence
R12_SYNTH := $(BUILD)/r12/synth

r12-synth: r12-src r12-final-src
	$(MAKE) --no-print-directory SYNTH_TOP=$(R12_SYNTH)/vfpu TOP_RTL="$(call json_list,designs/vfpu_r12.json,files)" \
		RTL_HEADERS="$$(echo $(BUILD)/r12/src/rtl/*.vh)" synth-top
	$(final_flow) SYNTH_TOP=$(R12_SYNTH)/vfpu_final TOP_RTL="$(call json_list,designs/vfpu_final_r12.json,files)" \
		RTL_HEADERS="$$(echo $(BUILD)/r12/final/src/rtl/*.vh)" synth-top

clean::
	rm -rf $(R12_PNR) $(R12_SYNTH)

# DRC of every window that holds a changed wire: the top's windows are 9.926 by 9.874 um. The seeds
# are tried in this order after the whole run.
R12_DRC_SEEDS := 4 2 8 3 7
R12_DRC_STEP := 9.925714,9.874286

r12-drc-windows:
	bash scripts/drc_changed_windows.sh vfpu_r12 $(R12_PNR)/vfpu $(BUILD)/signoff $(R12_DRC_STEP) $(THREADS) $(R12_DRC_SEEDS)
	bash scripts/drc_changed_windows.sh vfpu_final_r12 $(R12_PNR)/vfpu_final $(BUILD)/signoff $(R12_DRC_STEP) $(THREADS) $(R12_DRC_SEEDS)

.PHONY: r12-drc-windows

# Hand-off views of both revisions from the changed tops, the slices as in 1.1
r12-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_TOP_DIR=$(R12_PNR)/vfpu HANDOFF_REVISION=base_r12
	$(final_flow) handoff HANDOFF_TOP_DIR=$(R12_PNR)/vfpu_final HANDOFF_REVISION=final_r12

.PHONY: r12-handoff

# Masks of each level against its rebuilt 1.1 layout: the tops may differ in routing metal and vias
# alone, and the slice that each changed top carries must be the rebuilt 1.1 slice exactly
R12_MASK := $(R12_PNR)/mask
r12_mask = $(PYTHON_EXE) scripts/mask_report.py --platform $(PLATFORM_DIR) --threads $(THREADS)

r12-mask-reports: $(R12_PNR)/vfpu/6_final.gds $(R12_PNR)/vfpu_final/6_final.gds
	mkdir -p $(R12_MASK)
	$(r12_mask) --reference $(TOP_DIR)/6_final.gds --changed $(R12_PNR)/vfpu/6_final.gds --allow routing \
		--out $(R12_MASK)/vfpu.txt > /dev/null; status=$$?; cat $(R12_MASK)/vfpu.txt; test $$status -eq 0
	$(r12_mask) --reference $(FINAL_PNR_DIR)/vfpu/6_final.gds --changed $(R12_PNR)/vfpu_final/6_final.gds --allow routing \
		--out $(R12_MASK)/vfpu_final.txt > /dev/null; status=$$?; cat $(R12_MASK)/vfpu_final.txt; test $$status -eq 0
	$(PYTHON_EXE) scripts/gds_cell.py $(R12_PNR)/vfpu/6_final.gds vfpu_slice $(R12_MASK)/vfpu_slice.gds
	$(r12_mask) --reference $(SLICE_GDS) --changed $(R12_MASK)/vfpu_slice.gds --allow none \
		--out $(R12_MASK)/vfpu_slice.txt > /dev/null; status=$$?; cat $(R12_MASK)/vfpu_slice.txt; test $$status -eq 0
	$(PYTHON_EXE) scripts/gds_cell.py $(R12_PNR)/vfpu_final/6_final.gds vfpu_slice $(R12_MASK)/vfpu_slice_final.gds
	$(r12_mask) --reference $(FINAL_PNR_DIR)/vfpu_slice/6_final.gds --changed $(R12_MASK)/vfpu_slice_final.gds --allow none \
		--out $(R12_MASK)/vfpu_slice_final.txt > /dev/null; status=$$?; cat $(R12_MASK)/vfpu_slice_final.txt; test $$status -eq 0

# The splice must fail when a net that the change did not touch differs from the reference: here
# the reference is a copy of the 1.1 top with one wire of another net moved a track
r12-splice-fault: $(R12_PNR)/vfpu/6_final.def
	mkdir -p $(R12_PNR)/splice_fault
	python3 tests/faults/def_net_wire_moved.py $(TOP_DIR)/6_final.def $(R12_PNR)/splice_fault/reference.def \
		$(R12_PNR)/vfpu/changed_nets.txt > $(R12_PNR)/splice_fault/moved.txt
	python3 flow/metal/splice.py --reference $(R12_PNR)/splice_fault/reference.def --patched $(R12_PNR)/vfpu/patched.def \
		--scratch $(R12_PNR)/vfpu/scratch.def --changed $(R12_PNR)/vfpu/changed_nets.txt --out $(R12_PNR)/splice_fault/6_final.def \
		--report $(R12_PNR)/splice_fault/result.txt > /dev/null; status=$$?; tail -n 3 $(R12_PNR)/splice_fault/result.txt; test $$status -ne 0
	grep -qF "FAIL net $$(cat $(R12_PNR)/splice_fault/moved.txt) differs from the reference" $(R12_PNR)/splice_fault/result.txt
	@echo "the splice failed on the moved wire of an untouched net and named it, as it must"

.PHONY: r12-splice-fault
