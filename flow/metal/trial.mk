# Trial metal-only change on copies of the routed base levels. It is not released: it shows
# that a revision bit can be stepped and spare gates used by metal alone, and what that leaves
# of hold. Each level's copy is judged by sign-off's frozen, equiv and timing groups.

METAL_DIR := $(BUILD)/metal_trial
METAL_STEP_BIT := 0
metal_checks := frozen,equiv,timing

.PHONY: metal-trial metal-trial-slice metal-trial-top

metal-trial: metal-trial-slice metal-trial-top

metal-trial-slice: $(SLICE_DIR)/6_final.odb
	rm -rf $(METAL_DIR)/vfpu_slice
	$(call run_stage,$(slice_env) RESULTS_DIR=$(METAL_DIR)/vfpu_slice REPORTS_DIR=$(METAL_DIR)/vfpu_slice,$<,flow/metal/trial.tcl,$(METAL_DIR)/vfpu_slice/trial.log)
	cat $(METAL_DIR)/vfpu_slice/metal_trial.txt
	signoff run signoff/metal/vfpu_slice.toml --only $(metal_checks) -j $(THREADS) --out $(BUILD)/signoff/metal_trial_slice \
		> $(BUILD)/signoff/metal_trial_slice.log 2>&1; status=$$?; tail -n 25 $(BUILD)/signoff/metal_trial_slice.log; exit $$status

# The top's copy steps one bit of the metal step, so equivalence is proved against the RTL
# synthesized with that step
metal-trial-top: $(TOP_DIR)/6_final.odb
	rm -rf $(METAL_DIR)/vfpu
	$(call run_stage,$(top_env) RESULTS_DIR=$(METAL_DIR)/vfpu REPORTS_DIR=$(METAL_DIR)/vfpu METAL_STEP_BIT=$(METAL_STEP_BIT),$<,flow/metal/trial.tcl,$(METAL_DIR)/vfpu/trial.log)
	cat $(METAL_DIR)/vfpu/metal_trial.txt
	$(MAKE) --no-print-directory synth-top SYNTH_TOP=$(METAL_DIR)/vfpu/synth TOP_PARAMETERS="REVISION_STEP $$((1 << $(METAL_STEP_BIT)))"
	signoff run signoff/metal/vfpu.toml --only $(metal_checks) -j $(THREADS) --out $(BUILD)/signoff/metal_trial_top \
		> $(BUILD)/signoff/metal_trial_top.log 2>&1; status=$$?; tail -n 25 $(BUILD)/signoff/metal_trial_top.log; exit $$status
