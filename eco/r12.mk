# Release 1.2: the sources of both revisions with the patches of release 1.2, and their own checks

R12_DIR := $(BUILD)/r12
R12_SRC := $(R12_DIR)/src
R12_FINAL_SRC := $(R12_DIR)/final/src
R12_PATCHES := eco/r12.patch eco/r12_tb.patch eco/r12_cases.patch
R12_FINAL_PATCHES := eco/final.patch eco/final_tb.patch $(R12_PATCHES)
R12_INPUTS = $(sort $(shell find rtl tb tests/cases designs model -type f))

.PHONY: r12-src r12-final-src r12-cases r12-cases-fault r12-bench-fault

r12-src: $(R12_SRC)/applied
r12-final-src: $(R12_FINAL_SRC)/applied

$(R12_DIR)/src.sha: FORCE
	$(call content_stamp,$(R12_INPUTS) $(R12_PATCHES) eco/r12.mk,)

$(R12_DIR)/final/src.sha: FORCE
	$(call content_stamp,$(R12_INPUTS) $(R12_FINAL_PATCHES) eco/r12.mk,)

# A copy patched in order, beside the old one as in final-src. A patch that does not apply removes
# both copies.
define r12_copy
	rm -rf $(1).new
	mkdir -p $(1).new/tests
	cp -r rtl tb designs model $(1).new/
	cp -r tests/cases $(1).new/tests/
	for patch in $(2); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1).new -i $(CURDIR)/$$patch \
			|| { rm -rf $(1) $(1).new; echo "$$patch does not apply to $(1)"; exit 1; }; \
	done
	touch $(1).new/applied
	rm -rf $(1)
	mv $(1).new $(1)
endef

$(R12_SRC)/applied: $(R12_DIR)/src.sha
	$(call r12_copy,$(R12_SRC),$(R12_PATCHES))

$(R12_FINAL_SRC)/applied: $(R12_DIR)/final/src.sha
	$(call r12_copy,$(R12_FINAL_SRC),$(R12_FINAL_PATCHES))

# Each copy's generator writes its cases, which must equal the copy's own, file for file
R12_CASES := $(R12_DIR)/cases
r12_cases_match = ( for file in $(1)/*.hex; do cmp $$file $(2)/$$(basename $$file) || exit 1; done; \
	test $$(ls $(1)/*.hex | wc -l) -eq $$(ls $(2)/*.hex | wc -l) )

r12-cases: r12-src r12-final-src
	rm -rf $(R12_CASES)
	for copy in base:$(R12_SRC) final:$(R12_FINAL_SRC); do \
		name=$${copy%%:*}; src=$${copy#*:}; \
		mkdir -p $(R12_CASES)/$$name; \
		$(CC) -std=c99 -O2 -Wall -Wextra -pedantic $$src/model/gen_cases.c $$src/model/vfpu_ref.c \
			-o $(R12_CASES)/gen_cases_$$name || exit 1; \
		$(R12_CASES)/gen_cases_$$name $(R12_CASES)/$$name > /dev/null || exit 1; \
	done
	$(call r12_cases_match,$(R12_CASES)/base,$(R12_SRC)/tests/cases)
	$(call r12_cases_match,$(R12_CASES)/final,$(R12_FINAL_SRC)/tests/cases)
	@echo "the cases of both copies match their generator"

# The comparison must fail on the release 1.1 cases, which do not write CTRL before the assist
r12-cases-fault: r12-cases
	! $(call r12_cases_match,$(R12_CASES)/base,tests/cases) > $(R12_CASES)/fault.txt 2>&1
	cat $(R12_CASES)/fault.txt
	grep -q "prog.hex differ" $(R12_CASES)/fault.txt
	@echo "the comparison failed on the release 1.1 cases, as it must"

# The patched testbench on the copy's RTL with CTRL resetting as in release 1.1. The ring run must
# fail, and on its first read of CTRL.
R12_FAULT := $(R12_DIR)/bench_fault
R12_FAULT_RUN := +test=ring +seed=6 +period_ns=1.176

r12-bench-fault: r12-src
	rm -rf $(R12_FAULT)
	mkdir -p $(R12_FAULT)
	cp -r $(R12_SRC)/rtl $(R12_FAULT)/rtl
	sed -i "s/ctrl_ftz <= 1'b1;/ctrl_ftz <= 1'b0;/" $(R12_FAULT)/rtl/vfpu_config_regs.v
	! cmp -s $(R12_FAULT)/rtl/vfpu_config_regs.v $(R12_SRC)/rtl/vfpu_config_regs.v
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(R12_FAULT)/rtl -I$(R12_SRC)/tb \
		--top-module vfpu_tb --Mdir $(R12_FAULT)/obj -j $(THREADS) -o vfpu_tb \
		$(patsubst $(R12_SRC)/rtl/%,$(R12_FAULT)/rtl/%,$(call json_list,designs/vfpu_r12.json,files)) \
		$(R12_SRC)/tb/models/*.v $(R12_SRC)/tb/vfpu_tb.sv > $(R12_FAULT)/build.log 2>&1 \
		|| { tail -n 20 $(R12_FAULT)/build.log; exit 1; }
	$(R12_FAULT)/obj/vfpu_tb $(R12_FAULT_RUN) > $(R12_FAULT)/run.log 2>&1; status=$$?; \
		grep -m 3 "^ERROR\|^BENCH" $(R12_FAULT)/run.log; test $$status -ne 0
	grep -q "^BENCH FAIL" $(R12_FAULT)/run.log
	grep -m 1 "^ERROR" $(R12_FAULT)/run.log | grep -q "ring read of 00 gave 00, expected 08"
	@echo "the testbench failed on CTRL's release 1.1 reset value, as it must"

clean::
	rm -rf $(R12_SRC) $(R12_DIR)/final/src $(R12_DIR)/src.sha $(R12_DIR)/final/src.sha $(R12_CASES) $(R12_FAULT)
