# Estimate unit bench on the final slice: make run [SEED=n], make check-fault (after make final-src)

ROOT := $(abspath $(CURDIR)/../../..)
FINAL_SRC := $(ROOT)/build/final/src
BUILD := $(ROOT)/build/final/unit/estimate
SEED ?= 1
PERIOD_NS ?= 1.176

SLICE_RTL := $(addprefix rtl/,vfpu_clock_gate.v vfpu_regfile.v vfpu_skid_buffer.v vfpu_fma_unpack.v vfpu_fma_csa.v \
	vfpu_fma_tree.v vfpu_fma_adder.v vfpu_fma_lzc.v vfpu_fma_lane.v vfpu_assist.v vfpu_ordering_queue.v vfpu_slice.v)
MODELS := $(ROOT)/tb/models/ICGx2_ASAP7_75t_L.v $(ROOT)/tb/models/fakeregfile_64x64.v

# $(1): folder of the sources, $(2): build folder
bench_build = verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module estimate_tb \
	-I$(1)/rtl -I$(1)/tb --Mdir $(2)/obj -o $(2)/Vestimate_tb \
	$(MODELS) $(addprefix $(1)/,$(SLICE_RTL)) $(CURDIR)/estimate_tb.sv > $(2)/build.log 2>&1 \
	|| { tail -n 20 $(2)/build.log; exit 1; }

.PHONY: all run check-fault clean

all: $(BUILD)/Vestimate_tb

$(BUILD)/Vestimate_tb: estimate_tb.sv $(FINAL_SRC)/applied
	test -f $(FINAL_SRC)/applied || { echo "no final sources: make final-src first"; exit 1; }
	mkdir -p $(BUILD)
	$(call bench_build,$(FINAL_SRC),$(BUILD))

run: $(BUILD)/Vestimate_tb
	$(BUILD)/Vestimate_tb +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(BUILD)/run.log 2>&1; \
		status=$$?; grep -v "^- " $(BUILD)/run.log | tail -n 5; test $$status -eq 0
	grep -qx "BENCH PASS" $(BUILD)/run.log && ! grep -q "BENCH FAIL" $(BUILD)/run.log

# The bench must fail on an assist that indexes the seed tables by the raw fraction of a
# subnormal operand, not by the normalized one.
FAULT := $(ROOT)/build/final/unit/estimate_fault
check-fault:
	rm -rf $(FAULT)
	mkdir -p $(FAULT)/src
	cp -r $(FINAL_SRC)/rtl $(FINAL_SRC)/tb $(FAULT)/src/
	patch -s -p1 -d $(FAULT)/src < $(ROOT)/tests/faults/estimate_raw_fraction_index.patch
	$(call bench_build,$(FAULT)/src,$(FAULT))
	if $(FAULT)/Vestimate_tb +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(FAULT)/run.log; then \
		echo "bench passed on the faulty assist"; exit 1; \
	else \
		grep -m 3 "ERROR\|BENCH FAIL" $(FAULT)/run.log; \
		echo "bench failed on the faulty assist, as it must"; \
	fi

clean:
	rm -rf $(BUILD) $(FAULT)
