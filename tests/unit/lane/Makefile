# Lane and assist unit test: make run [VECTORS=n SEED=s], make check-fault

ROOT := $(abspath $(CURDIR)/../../..)
BUILD := $(ROOT)/build/lane/unit
VECTORS ?= 20000
SEED ?= 1

RTL := $(ROOT)/rtl/vfpu_fma_lane.v $(ROOT)/rtl/vfpu_fma_unpack.v $(ROOT)/rtl/vfpu_fma_tree.v \
       $(ROOT)/rtl/vfpu_fma_csa.v $(ROOT)/rtl/vfpu_fma_adder.v $(ROOT)/rtl/vfpu_fma_lzc.v \
       $(ROOT)/rtl/vfpu_assist.v $(ROOT)/rtl/vfpu_clock_gate.v $(ROOT)/tb/models/ICGx2_ASAP7_75t_L.v

HOST_FLAGS := -O2 -frounding-math -fsignaling-nans -fno-fast-math

.PHONY: all run check-fault clean

all: $(BUILD)/Vlane_bench

$(BUILD)/vfpu_ref.o: $(ROOT)/model/vfpu_ref.c $(ROOT)/model/vfpu_ref.h
	mkdir -p $(BUILD)
	cc -std=c99 -O2 -Wall -c $< -o $@

$(BUILD)/Vlane_bench: lane_bench.v lane_test.cpp $(RTL) $(BUILD)/vfpu_ref.o
	verilator --cc --exe --build -O2 -Wno-fatal -Wno-LATCH -Wno-UNOPTFLAT \
		-I$(ROOT)/rtl --top-module lane_bench --Mdir $(BUILD)/obj \
		-CFLAGS "$(HOST_FLAGS) -I$(ROOT)/model" -LDFLAGS "$(BUILD)/vfpu_ref.o -lm" \
		-o $(BUILD)/Vlane_bench lane_bench.v $(RTL) $(CURDIR)/lane_test.cpp

run: $(BUILD)/Vlane_bench
	$(BUILD)/Vlane_bench $(VECTORS) $(SEED)

# The test must fail on a lane that rounds ties away in RNE
FAULT := $(ROOT)/build/lane/fault
check-fault: $(BUILD)/vfpu_ref.o
	rm -rf $(FAULT)
	mkdir -p $(FAULT)
	cp -r $(ROOT)/rtl $(FAULT)/
	patch -s -p1 -d $(FAULT) < $(ROOT)/tests/faults/lane_rne_ties_away.patch
	verilator --cc --exe --build -O2 -Wno-fatal -Wno-LATCH -Wno-UNOPTFLAT \
		-I$(FAULT)/rtl --top-module lane_bench --Mdir $(FAULT)/obj \
		-CFLAGS "$(HOST_FLAGS) -I$(ROOT)/model" -LDFLAGS "$(BUILD)/vfpu_ref.o -lm" \
		-o $(FAULT)/Vlane_bench lane_bench.v $(subst $(ROOT)/rtl/,$(FAULT)/rtl/,$(RTL)) $(CURDIR)/lane_test.cpp > $(FAULT)/build.log
	if $(FAULT)/Vlane_bench 500 1 > $(FAULT)/run.log; then \
		echo "test passed on the faulty lane"; exit 1; \
	else \
		grep -m 3 MISMATCH $(FAULT)/run.log; tail -n 1 $(FAULT)/run.log; \
		echo "test failed on the faulty lane, as it must"; \
	fi

clean:
	rm -rf $(BUILD)
