# Lane model, its host check and the testbench cases

BUILD := $(abspath $(CURDIR)/../build/model)
CASES := $(abspath $(CURDIR)/../tests/cases)
FAULTS := $(abspath $(CURDIR)/../tests/faults)
CC ?= cc
CFLAGS := -std=c99 -O2 -Wall -Wextra -pedantic
HOST_FLAGS := -frounding-math -fsignaling-nans -fno-fast-math
VECTORS ?= 200000

.PHONY: all check cases cases-current check-fault clean

all: check check-fault cases-current

$(BUILD):
	mkdir -p $@

$(BUILD)/vfpu_ref.o: vfpu_ref.c vfpu_ref.h | $(BUILD)
	$(CC) $(CFLAGS) -c $< -o $@

$(BUILD)/check_host: check_host.c $(BUILD)/vfpu_ref.o | $(BUILD)
	$(CC) $(CFLAGS) $(HOST_FLAGS) $^ -lm -o $@

$(BUILD)/gen_cases: gen_cases.c $(BUILD)/vfpu_ref.o | $(BUILD)
	$(CC) $(CFLAGS) $^ -o $@

check: $(BUILD)/check_host
	$(BUILD)/check_host $(VECTORS)

cases: $(BUILD)/gen_cases
	$(BUILD)/gen_cases $(CASES)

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

clean:
	rm -rf $(BUILD)
