# Hand-off of the 1 GHz speed grade and the check of its clock periods

GHZ_HANDOFF_DIR := $(HANDOFF_ROOT)/$(notdir $(GHZ_PNR_DIR))
GHZ_SIGNOFF_CONFIGS := signoff/vfpu_slice_1ghz.toml signoff/vfpu_1ghz.toml
# $(1) hand-off folder, $(2) sign-off configurations
check_handoff_clock = python3 scripts/check_handoff_clock.py $(1) --config $(2)

.PHONY: ghz-handoff ghz-handoff-clock-check ghz-handoff-clock-fault

# Views of the 1 GHz layouts as they stand, in build/handoff/1ghz
ghz-handoff:
	$(ghz_flow) handoff

ghz-handoff-clock-check:
	$(call check_handoff_clock,$(GHZ_HANDOFF_DIR),$(GHZ_SIGNOFF_CONFIGS))

# The check must fail on every func SDC of the 850 MHz views that make handoff builds from the
# base layouts, which pass against their own configurations, and on a copy of them with one SDC
# removed and one create_clock without its period
GHZ_CLOCK_FAULT_VIEWS := $(HANDOFF_ROOT)/base
GHZ_CLOCK_FAULT_DIR := $(BUILD)/checks/ghz_handoff_clock
ghz_clock_fault_inputs := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(GHZ_CLOCK_FAULT_VIEWS)/sdc/$(level).$(mode).$(corner).sdc))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(GHZ_CLOCK_FAULT_VIEWS)/lib/vfpu.$(corner).lib)

ghz-handoff-clock-fault: $(ghz_clock_fault_inputs) scripts/check_handoff_clock.py
	rm -rf $(GHZ_CLOCK_FAULT_DIR) && mkdir -p $(GHZ_CLOCK_FAULT_DIR)
	$(call check_handoff_clock,$(GHZ_CLOCK_FAULT_VIEWS),signoff/vfpu_slice.toml signoff/vfpu.toml) \
		> $(GHZ_CLOCK_FAULT_DIR)/850mhz.txt || { cat $(GHZ_CLOCK_FAULT_DIR)/850mhz.txt; exit 1; }
	$(call check_handoff_clock,$(GHZ_CLOCK_FAULT_VIEWS),$(GHZ_SIGNOFF_CONFIGS)) > $(GHZ_CLOCK_FAULT_DIR)/grade.txt; \
		status=$$?; cat $(GHZ_CLOCK_FAULT_DIR)/grade.txt; test $$status -eq 1
	test $$(grep -c "^FAIL sdc/[a-z_]*\.func\.[A-Z]*\.sdc: clk_core period 1176 ps, signoff/[a-z_]*_1ghz\.toml gives 1000 ps$$" \
		$(GHZ_CLOCK_FAULT_DIR)/grade.txt) -eq 6
	test $$(grep -c "^PASS sdc/[a-z_]*\.shift\." $(GHZ_CLOCK_FAULT_DIR)/grade.txt) -eq 6

	mkdir -p $(GHZ_CLOCK_FAULT_DIR)/views
	cp -r $(GHZ_CLOCK_FAULT_VIEWS)/sdc $(GHZ_CLOCK_FAULT_VIEWS)/lib $(GHZ_CLOCK_FAULT_DIR)/views
	rm $(GHZ_CLOCK_FAULT_DIR)/views/sdc/vfpu.shift.TT.sdc
	sed -i 's/^\(create_clock -name clk_core\) -period [0-9.]*/\1/' $(GHZ_CLOCK_FAULT_DIR)/views/sdc/vfpu_slice.func.FF.sdc
	$(call check_handoff_clock,$(GHZ_CLOCK_FAULT_DIR)/views,signoff/vfpu_slice.toml signoff/vfpu.toml) > $(GHZ_CLOCK_FAULT_DIR)/damaged.txt; \
		status=$$?; grep "^FAIL" $(GHZ_CLOCK_FAULT_DIR)/damaged.txt; test $$status -eq 1
	grep -q "^FAIL sdc/vfpu.shift.TT.sdc: missing$$" $(GHZ_CLOCK_FAULT_DIR)/damaged.txt
	grep -q "^FAIL sdc/vfpu_slice.func.FF.sdc: create_clock not understood" $(GHZ_CLOCK_FAULT_DIR)/damaged.txt
	test $$(grep -c "^FAIL" $(GHZ_CLOCK_FAULT_DIR)/damaged.txt) -eq 2
	@echo "the clock check failed on the 850 MHz views, a missing SDC and a clock without its period, as it must"
