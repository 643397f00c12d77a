# Trial, not released: a spare flop joins a scan chain of the routed 1.2 top by metal alone

SPARE_TRIAL_DIR := $(BUILD)/metal_spare_trial
SPARE_TRIAL_BASE := $(BUILD)/pnr/r12/vfpu
SPARE_TRIAL_SDC := constraints/vfpu.shift.sdc
# The top's hold repair margin (ps)
SPARE_TRIAL_HOLD_MARGIN := 15

spare_trial_env = $(flow_env) LEVEL=top MACRO_LEFS="$(MACRO_LEFS) $(SLICE_LEF)"
spare_trial_timing_env = $(top_built_env) SDC_FILE=$(SPARE_TRIAL_SDC)
spare_trial_scan = python3 scripts/scan_shift/run.py --level top --slice-dir $(SLICE_DIR) --stage 6_final \
	--platform $(PLATFORM_DIR) --simulate "$(call sim_gate,scan_shift_tb)"

# One trial in folder $(1), with the hold cell on link $(2) (in or out, or empty for none)
spare_trial_change = rm -rf $(1) && mkdir -p $(1)/logs && \
	env $(spare_trial_env) RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports REFERENCE_DEF=$(SPARE_TRIAL_BASE)/6_final.def \
		CHAINS=$(SPARE_TRIAL_BASE)/reports/scan_chains.txt SLICE_CHAINS=$(SLICE_DIR)/reports/scan_chains.txt SPARE_HOLD_LINK=$(2) \
		$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit -log $(1)/logs/change.log flow/metal/spare_flop.tcl > /dev/null && \
	python3 flow/metal/splice.py --reference $(SPARE_TRIAL_BASE)/6_final.def --patched $(1)/patched.def --scratch $(1)/scratch.def \
		--changed $(1)/changed_nets.txt --out $(1)/6_final.def --report $(1)/reports/wires.txt > /dev/null && \
	env $(spare_trial_env) RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports \
		$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit -log $(1)/logs/finish.log flow/metal/finish.tcl > /dev/null && \
	$(call run_stage,$(spare_trial_timing_env) CHANGED_NETS=$(1)/changed_nets.txt RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports,$(1)/6_final.odb,flow/metal/timing.tcl,$(1)/logs/timing.log) > /dev/null

# Shift hold of the new links below the margin names the worse link, or none
spare_trial_hold_link = $$(awk -v margin=$(SPARE_TRIAL_HOLD_MARGIN) 'FNR == NR { if ($$1 != "old") role[$$2] = $$1; next } \
	($$1 in role) && $$7 != "none" && $$7 < margin && (worst == "" || $$7 < worst) { worst = $$7; link = role[$$1] } \
	END { print link == "" ? "none" : link }' $(1)/link_pins.txt $(1)/reports/change_timing.txt)

# Shift timing of the old link and of the new ones, at both corners
spare_trial_links = while read -r role pin; do \
		case $$role in old) report=$(SPARE_TRIAL_DIR)/reference/change_timing.txt ;; *) report=$(1)/reports/change_timing.txt ;; esac; \
		grep -F -- "$$pin " $$report | sed "s/^/$$role link  /"; \
	done < $(1)/link_pins.txt

.PHONY: metal-spare-trial

metal-spare-trial:
	@test -f $(SPARE_TRIAL_BASE)/6_final.odb || { echo "no routed 1.2 top in $(SPARE_TRIAL_BASE): make r12-top first"; exit 1; }
	rm -rf $(SPARE_TRIAL_DIR)/vfpu $(SPARE_TRIAL_DIR)/without_hold $(SPARE_TRIAL_DIR)/reference
	@echo "change, splice, netlist and shift timing in $(SPARE_TRIAL_DIR)/vfpu"
	@$(call spare_trial_change,$(SPARE_TRIAL_DIR)/vfpu,)
	@echo "shift timing of the 1.2 top in $(SPARE_TRIAL_DIR)/reference"
	@$(call run_stage,$(spare_trial_timing_env) CHANGED_NETS=$(SPARE_TRIAL_DIR)/vfpu/reference_nets.txt \
		RESULTS_DIR=$(SPARE_TRIAL_DIR)/reference REPORTS_DIR=$(SPARE_TRIAL_DIR)/reference,$(SPARE_TRIAL_BASE)/6_final.odb,flow/metal/timing.tcl,$(SPARE_TRIAL_DIR)/reference/timing.log) > /dev/null
	@echo "== link"
	@cat $(SPARE_TRIAL_DIR)/vfpu/reports/spare_flop.txt

# The hold cell goes in series only where a direct link misses the margin, and the direct trial
# is kept beside for the comparison
	@echo "== shift hold of the direct links (margin $(SPARE_TRIAL_HOLD_MARGIN) ps)"
	@$(call spare_trial_links,$(SPARE_TRIAL_DIR)/vfpu)
	@link=$(call spare_trial_hold_link,$(SPARE_TRIAL_DIR)/vfpu); \
	if [ "$$link" = none ]; then echo "both new links hold by $(SPARE_TRIAL_HOLD_MARGIN) ps or more: no hold cell"; exit 0; fi; \
	echo "the $$link link misses the hold margin: the cluster's hold cell goes in series there, and the direct trial moves to $(SPARE_TRIAL_DIR)/without_hold"; \
	mv $(SPARE_TRIAL_DIR)/vfpu $(SPARE_TRIAL_DIR)/without_hold && \
	$(call spare_trial_change,$(SPARE_TRIAL_DIR)/vfpu,$$link) && \
	grep -A 20 "^cells used" $(SPARE_TRIAL_DIR)/vfpu/reports/spare_flop.txt
	@echo "== nets changed"
	@cat $(SPARE_TRIAL_DIR)/vfpu/reports/wires.txt
	@cat $(SPARE_TRIAL_DIR)/vfpu/reports/spares.txt
	@echo "== shift timing, the 1.2 top's old link against the trial's new links"
	@$(call spare_trial_links,$(SPARE_TRIAL_DIR)/vfpu)
	@grep "^worst" $(SPARE_TRIAL_DIR)/reference/change_timing.txt | sed "s/^/1.2    /"
	@grep "^worst" $(SPARE_TRIAL_DIR)/vfpu/reports/change_timing.txt | sed "s/^/trial  /"

# Scan shift of the trial with its own chain list, and with the 1.2 list, which must fail
	@echo "== scan shift"
	@cat $(SPARE_TRIAL_DIR)/vfpu/spare_link.txt
	@chain=$$(awk 'NR == 2 { print $$2 }' $(SPARE_TRIAL_DIR)/vfpu/spare_link.txt); \
	$(spare_trial_scan) --top-netlist $(SPARE_TRIAL_DIR)/vfpu/6_final.v --top-chains $(SPARE_TRIAL_DIR)/vfpu/scan_chains.txt \
		--out $(SPARE_TRIAL_DIR)/scan_shift > $(SPARE_TRIAL_DIR)/scan_shift.txt; status=$$?; \
	grep -E "^(PASS|FAIL) chain $$chain:|flops shifted|^FAIL|^PASS scan" $(SPARE_TRIAL_DIR)/scan_shift.txt; exit $$status
	@echo "== scan shift of the trial netlist with the 1.2 chain list"
	@$(spare_trial_scan) --top-netlist $(SPARE_TRIAL_DIR)/vfpu/6_final.v --top-chains $(SPARE_TRIAL_BASE)/reports/scan_chains.txt \
		--out $(SPARE_TRIAL_DIR)/scan_shift_old_list > $(SPARE_TRIAL_DIR)/scan_shift_old_list.txt; status=$$?; \
	grep -E "^FAIL" $(SPARE_TRIAL_DIR)/scan_shift_old_list.txt; test $$status -ne 0
	@echo "with the 1.2 chain list the scan shift fails on the trial netlist, as it must"
