# Lane model, its host check and the testbench cases

BUILD := $(abspath $(CURDIR)/../build/model)
CASES := $(abspath $(CURDIR)/../tests/cases)
FAULTS := $(abspath $(CURDIR)/../tests/faults)
CC ?= cc
CFLAGS := -std=c99 -O2 -Wall -Wextra -pedantic
HOST_FLAGS := -frounding-math -fsignaling-nans -fno-fast-math
VECTORS ?= 200000
THREADS ?= 8

.PHONY: all check cases cases-current check-fault check-estimates check-estimates-fault seed-tables clean

all: check check-fault check-estimates check-estimates-fault cases-current

$(BUILD):
	mkdir -p $@

$(BUILD)/vfpu_ref.o: vfpu_ref.c vfpu_ref.h | $(BUILD)
	$(CC) $(CFLAGS) -c $< -o $@

$(BUILD)/check_host: check_host.c $(BUILD)/vfpu_ref.o | $(BUILD)
	$(CC) $(CFLAGS) $(HOST_FLAGS) $^ -lm -o $@

$(BUILD)/gen_cases: gen_cases.c $(BUILD)/vfpu_ref.o | $(BUILD)
	$(CC) $(CFLAGS) $^ -o $@

$(BUILD)/check_estimates: check_estimates.c $(BUILD)/vfpu_ref.o | $(BUILD)
	$(CC) $(CFLAGS) -pthread $^ -lm -o $@

$(BUILD)/gen_seed_tables: gen_seed_tables.c $(BUILD)/vfpu_ref.o | $(BUILD)
	$(CC) $(CFLAGS) $^ -o $@

check: $(BUILD)/check_host
	$(BUILD)/check_host $(VECTORS)

cases: $(BUILD)/gen_cases
	$(BUILD)/gen_cases $(CASES)

# Every binary32 operand, about two minutes on eight threads
check-estimates: $(BUILD)/check_estimates
	$(BUILD)/check_estimates $(THREADS)

seed-tables: $(BUILD)/gen_seed_tables
	$(BUILD)/gen_seed_tables $(BUILD)/vfpu_seed_tables.vh
	@echo "wrote $(BUILD)/vfpu_seed_tables.vh"

# The committed cases must be what the generator writes now
cases-current: $(BUILD)/gen_cases
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	$(BUILD)/gen_cases $(BUILD)/cases
	for file in $(BUILD)/cases/*.hex; do \
		cmp $$file $(CASES)/$$(basename $$file) || exit 1; \
	done
	@echo "tests/cases matches the generator"

# The host check must fail on the model with a deliberate bug
check-fault: | $(BUILD)
	rm -rf $(BUILD)/fault
	mkdir -p $(BUILD)/fault/model
	cp vfpu_ref.c vfpu_ref.h check_host.c $(BUILD)/fault/model/
	patch -s -p1 -d $(BUILD)/fault < $(FAULTS)/model_rne_ties_away.patch
	$(CC) $(CFLAGS) $(HOST_FLAGS) $(BUILD)/fault/model/check_host.c $(BUILD)/fault/model/vfpu_ref.c -lm -o $(BUILD)/fault/check_host
	if $(BUILD)/fault/check_host 2000 > $(BUILD)/fault/check.log; then \
		echo "check passed on the faulty model"; exit 1; \
	else \
		grep -m 3 MISMATCH $(BUILD)/fault/check.log; tail -n 1 $(BUILD)/fault/check.log; \
		echo "check failed on the faulty model, as it must"; \
	fi

# The estimate check must fail on a model with one wrong seed entry. The
# binades from 0.5 to 2 reach every entry and keep the run short.
check-estimates-fault: | $(BUILD)
	rm -rf $(BUILD)/estimate_fault
	mkdir -p $(BUILD)/estimate_fault/model
	cp vfpu_ref.c vfpu_ref.h check_estimates.c $(BUILD)/estimate_fault/model/
	patch -s -p1 -d $(BUILD)/estimate_fault < $(FAULTS)/model_seed_entry.patch
	$(CC) $(CFLAGS) -pthread $(BUILD)/estimate_fault/model/check_estimates.c $(BUILD)/estimate_fault/model/vfpu_ref.c -lm -o $(BUILD)/estimate_fault/check_estimates
	if $(BUILD)/estimate_fault/check_estimates $(THREADS) 0x3F000000 0x1000000 > $(BUILD)/estimate_fault/check.log; then \
		echo "check passed on the faulty model"; exit 1; \
	else \
		grep -m 4 MISMATCH $(BUILD)/estimate_fault/check.log; grep "max relative error\|^operands" $(BUILD)/estimate_fault/check.log; \
		echo "check failed on the faulty model, as it must"; \
	fi

clean:
	rm -rf $(BUILD)
