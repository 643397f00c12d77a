# Release 1.3, the 1 GHz speed grade of the base revision: a copy of the 1.2 base sources with the
# grade's own patches, applied after those of release 1.2 (eco/r13.patch: REVISION release field 2,
# step 0; eco/r13_tb.patch: the one line of the testbench that gives the REVISION code it expects)

R13_DIR := $(BUILD)/r13
R13_SRC := $(R13_DIR)/src
R13_PATCHES := $(R12_PATCHES) eco/r13.patch eco/r13_tb.patch

.PHONY: r13-src r13-bench-fault r13-tb-patch-check r13-tb-patch-fault

r13-src: $(R13_SRC)/applied

$(R13_DIR)/src.sha: FORCE
	$(call content_stamp,$(R12_INPUTS) $(R13_PATCHES) eco/r12.mk eco/r13.mk,)

$(R13_SRC)/applied: $(R13_DIR)/src.sha
	$(call r12_copy,$(R13_SRC),$(R13_PATCHES))

# The grade's bench patch changes the one line that gives the expected REVISION code and nothing
# else: every other bench file of the copy is the 1.2 copy's text
R13_TB_CHECK := $(R13_DIR)/tb_patch_check.txt
r13_tb_compare = python3 scripts/tb_patch_check.py --old $(1) --new $(2) --file tb/vfpu_tb_build.svh \
	--line "localparam logic [7:0] REVISION_CODE = {REVISION_FINAL, 3'd2, 4'd0};"

r13-tb-patch-check: r13-src r12-src
	$(call r13_tb_compare,$(R12_SRC),$(R13_SRC)) | tee $(R13_TB_CHECK)

# The comparison must fail on a copy whose bench has one more changed line
r13-tb-patch-fault: r13-src r12-src
	rm -rf $(R13_DIR)/tb_fault && cp -r $(R13_SRC) $(R13_DIR)/tb_fault
	sed -i '0,/expected/s/expected/expect/' $(R13_DIR)/tb_fault/tb/vfpu_tb_ring.svh
	! $(call r13_tb_compare,$(R12_SRC),$(R13_DIR)/tb_fault) > $(R13_DIR)/tb_fault.txt 2>&1
	cat $(R13_DIR)/tb_fault.txt
	grep -q "^FAIL tb/vfpu_tb_ring.svh" $(R13_DIR)/tb_fault.txt
	@echo "the bench patch check failed on a second changed line, as it must"

# The grade's bench on the copy's RTL with the REVISION release field left at 1 (reads 0x10). The
# ring run must fail, and at its read of REVISION.
R13_FAULT := $(R13_DIR)/bench_fault
R13_FAULT_RUN := +test=ring +seed=6 +period_ns=1.000

r13-bench-fault: r13-src
	rm -rf $(R13_FAULT)
	mkdir -p $(R13_FAULT)
	cp -r $(R13_SRC)/rtl $(R13_FAULT)/rtl
	sed -i "s/parameter \[2:0\] REVISION_RELEASE = 3'd2,/parameter [2:0] REVISION_RELEASE = 3'd1,/" $(R13_FAULT)/rtl/vfpu.v
	! cmp -s $(R13_FAULT)/rtl/vfpu.v $(R13_SRC)/rtl/vfpu.v
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(R13_FAULT)/rtl -I$(R13_SRC)/tb \
		--top-module vfpu_tb --Mdir $(R13_FAULT)/obj -j $(THREADS) -o vfpu_tb \
		$(patsubst $(R13_SRC)/rtl/%,$(R13_FAULT)/rtl/%,$(call json_list,designs/vfpu_1ghz.json,files)) \
		$(R13_SRC)/tb/models/*.v $(R13_SRC)/tb/vfpu_tb.sv > $(R13_FAULT)/build.log 2>&1 \
		|| { tail -n 20 $(R13_FAULT)/build.log; exit 1; }
	$(R13_FAULT)/obj/vfpu_tb $(R13_FAULT_RUN) > $(R13_FAULT)/run.log 2>&1; status=$$?; \
		grep -m 3 "^ERROR\|^BENCH" $(R13_FAULT)/run.log; test $$status -ne 0
	grep -q "^BENCH FAIL" $(R13_FAULT)/run.log
	grep -m 1 "^ERROR" $(R13_FAULT)/run.log | grep -q "ring read of 03 gave 10, expected 20"
	@echo "the testbench failed at its read of REVISION with the release field left at 1, as it must"

clean::
	rm -rf $(R13_DIR)

# The slice's own bench on the grade's copy
r13-slice-bench: r13-src
	$(MAKE) --no-print-directory slice-bench SLICE_BENCH_DESIGN=designs/vfpu_slice_1ghz.json \
		SLICE_BENCH_TB=$(R13_SRC)/tb/vfpu_slice_tb.sv SLICE_BENCH_DIR=$(R13_DIR)/slice_bench SLICE_BENCH_PERIOD=1.000

.PHONY: r13-slice-bench
