# Murphi models of the issue protocol, run with rumur

BUILD ?= ../../build/murphi
THREADS := 4
CPUS ?= 0-3
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CFLAGS := -std=c11 -O2 -mcx16
TIME_LIMIT := 300

# depth, program length, front-end pauses
RUNS := pipeline_d4 pipeline_d8
pipeline_d4_SET := 4 8 1
pipeline_d8_SET := 8 14 0

FAULTS := no_e4w_term
FAULT_SET := 4 8 1

# the message model has one size, set in the file
MESSAGE_FAULTS := partial_store report_through_reset

.PHONY: all faults clean
.SECONDARY:
all: $(RUNS:%=$(BUILD)/%.pass) $(BUILD)/messages.pass

faults: $(FAULTS:%=$(BUILD)/fault_%.caught) $(MESSAGE_FAULTS:%=$(BUILD)/fault_messages_%.caught)

define configure
	sed -e 's/^  OQ_DEPTH: [0-9]*;/  OQ_DEPTH: $(word 1,$(2));/' \
	    -e 's/^  PROGRAM: [0-9]*;/  PROGRAM: $(word 2,$(2));/' \
	    -e 's/^  PAUSES: [0-9]*;/  PAUSES: $(word 3,$(2));/' $(1)
endef

$(BUILD)/%.m: vfpu_pipeline.m Makefile | $(BUILD)
	$(call configure,$<,$($*_SET)) > $@

$(BUILD)/fault_%.m: vfpu_pipeline.m Makefile ../../tests/faults/vfpu_pipeline_%.patch | $(BUILD)
	cp $< $(BUILD)/fault_$*.orig
	patch -s $(BUILD)/fault_$*.orig < ../../tests/faults/vfpu_pipeline_$*.patch
	$(call configure,$(BUILD)/fault_$*.orig,$(FAULT_SET)) > $@

$(BUILD)/messages.m: vfpu_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/fault_messages_%.m: vfpu_messages.m ../../tests/faults/vfpu_messages_%.patch | $(BUILD)
	cp $< $@
	patch -s $@ < ../../tests/faults/vfpu_messages_$*.patch

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# A run passes only on a clean finish inside the time limit.
$(BUILD)/%.pass: $(BUILD)/%.run
	taskset -c $(CPUS) timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log
	grep -q 'No error found' $(BUILD)/$*.log
	grep 'states, ' $(BUILD)/$*.log
	touch $@

# A fault run passes when the checker reports an error.
$(BUILD)/fault_%.caught: $(BUILD)/fault_%.run
	! taskset -c $(CPUS) timeout $(TIME_LIMIT) $< > $(BUILD)/fault_$*.log
	grep -q 'error(s) found' $(BUILD)/fault_$*.log
	grep -A2 'error trace for' $(BUILD)/fault_$*.log
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
