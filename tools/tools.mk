# Synthesis (gatesyn) and equivalence (eqcheck) for both levels

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

# SS corner, LVT cells with SLVT logic beside them
CELL_LIBS := $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
	SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib AO_SLVT_SS_nldm_211120.lib.gz \
	INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group))
REGFILE_LIB := $(LIB_DIR)/fakeregfile_64x64.lib
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
REGFILE_LEF := $(LEF_DIR)/fakeregfile_64x64.lef

SYNTH_VERSION = $$(gatesyn --version 2>&1)
EQ_VERSION = $$(eqcheck --version 2>&1)

# slice
SYNTH_SLICE ?= $(BUILD)/synth/vfpu_slice
SLICE_PARAMETERS ?=

$(SYNTH_SLICE)/inputs.sha: FORCE
	$(call content_stamp,$(SLICE_RTL) $(RTL_HEADERS) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(SLICE_PARAMETERS))

$(SYNTH_SLICE)/netlist.v: $(SYNTH_SLICE)/inputs.sha
	rm -rf $(@D)/stages
	gatesyn tools/synth.tcl top vfpu_slice out $(@D) threads $(THREADS) sdc $(SLICE_SDC) includes rtl \
		sources "$(SLICE_RTL)" libs "$(CELL_LIBS) $(REGFILE_LIB)" lefs "$(CELL_LEFS) $(REGFILE_LEF)" \
		parameters "$(SLICE_PARAMETERS)" > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	tclsh tools/summary.tcl $(@D) vfpu_slice "$(SLICE_PARAMETERS)" | tee $(@D)/summary.txt

# top, with the slice as a black box: by its Liberty once the layout has written one, else by its ports
SYNTH_TOP ?= $(BUILD)/synth/vfpu
TOP_PARAMETERS ?=
# Looked up when the rule runs, since a layout make may write the views after it has started
SLICE_VIEW_LIB = $(wildcard $(SLICE_LIB_SLOW))
SLICE_VIEW_LEF = $(wildcard $(SLICE_LEF))

$(SYNTH_TOP)/inputs.sha: FORCE
	$(call content_stamp,$(TOP_RTL) $(RTL_HEADERS) $(TOP_SDC) $(SLICE_VIEW_LIB) $(SLICE_VIEW_LEF) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(TOP_PARAMETERS))

$(SYNTH_TOP)/netlist.v: $(SYNTH_TOP)/inputs.sha
	rm -rf $(@D)/stages
	gatesyn tools/synth.tcl top vfpu out $(@D) threads $(THREADS) sdc $(TOP_SDC) includes rtl blackboxes vfpu_slice \
		sources "$(TOP_RTL)" libs "$(CELL_LIBS) $(REGFILE_LIB) $(SLICE_VIEW_LIB)" lefs "$(CELL_LEFS) $(REGFILE_LEF) $(SLICE_VIEW_LEF)" \
		parameters "$(TOP_PARAMETERS)" > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	tclsh tools/summary.tcl $(@D) vfpu "$(TOP_PARAMETERS)" | tee $(@D)/summary.txt

# Equivalence of a slice netlist with the slice's RTL. The scan outputs are taken off both, since
# the chains drive them, and scan_en is held low. eqcheck refuses links in its paths, so it runs in
# the real folder, with its inputs one folder below.
EQ_SLICE ?= $(BUILD)/eq/vfpu_slice
EQ_SLICE_NETLIST ?= $(SYNTH_SLICE)/netlist.v

$(EQ_SLICE)/inputs.sha: FORCE
	$(call content_stamp,$(EQ_SLICE_NETLIST) $(SLICE_RTL) $(RTL_HEADERS) $(SYNTH_SLICE)/netlist.v tools/eq_job.yaml tools/eq_netlist.tcl tools/tools.mk,$(SYNTH_VERSION) $(EQ_VERSION))

$(EQ_SLICE)/passed: $(EQ_SLICE)/inputs.sha $(SYNTH_SLICE)/netlist.v
	rm -rf $(@D)/in $(@D)/passed
	mkdir -p $(@D)/in
	gatesyn ref --top vfpu_slice -I rtl $(foreach lib,$(CELL_LIBS) $(REGFILE_LIB),--lib $(lib)) --remove-port scan_out \
		--findings $(@D)/in/reference.findings -o $(@D)/in/reference.v $(SLICE_RTL) > $(@D)/reference.log 2>&1
	tclsh tools/eq_netlist.tcl $(EQ_SLICE_NETLIST) $(@D)/in/netlist.v vfpu_slice scan_out
	cp -r $(SYNTH_SLICE)/stages $(@D)/in/stages
	sed -e 's|@TOP@|vfpu_slice|g' -e 's|@CLOCKS@|clk_core|g' -e 's|@THREADS@|$(THREADS)|g' \
		-e "s|@LIBS@|$(foreach lib,$(CELL_LIBS) $(REGFILE_LIB),'$(lib)',)|; s|,\]|]|" tools/eq_job.yaml > $(@D)/job.yaml
	cd $$(readlink -f $(@D)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code; }
	grep -h "Verdict" $(@D)/eqcheck.log || tail -n 5 $(@D)/eqcheck.log
	test "$$(cat $(@D)/exit_code)" = 0
	touch $@

# The check must find a deliberately damaged netlist unequal (exit 1), not merely undecided.
eq-fault: $(SYNTH_SLICE)/netlist.v
	mkdir -p $(BUILD)/eq
	bash tests/faults/netlist_and_to_or.sh $(SYNTH_SLICE)/netlist.v $(BUILD)/eq/damaged.v
	-$(MAKE) --no-print-directory EQ_SLICE=$(BUILD)/eq/vfpu_slice.fault EQ_SLICE_NETLIST=$(BUILD)/eq/damaged.v $(BUILD)/eq/vfpu_slice.fault/passed
	test "$$(cat $(BUILD)/eq/vfpu_slice.fault/exit_code)" = 1
	@echo "equivalence failed on the damaged netlist, as it must"

.PHONY: eq-fault
