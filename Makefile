# kenilworth-vfpu: synthesis, layout, checks and sign-off of both levels

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD := build
THREADS ?= 4
NUM_CORES ?= $(THREADS)

# build/ is a link to a cache on the team's machines; elsewhere it is a plain folder
$(shell [ -e $(BUILD) ] || { [ -L $(BUILD) ] && mkdir -p "$$(readlink $(BUILD))"; } || mkdir -p $(BUILD))

# sources, as the design files list them
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
SLICE_RTL := $(call json_list,designs/vfpu_slice.json,files)
TOP_RTL := $(call json_list,designs/vfpu.json,files)
RTL_HEADERS := $(wildcard rtl/*.vh)
SLICE_SDC := constraints/vfpu_slice.func.sdc
TOP_SDC := constraints/vfpu.func.sdc

# A stamp whose time moves only when the content of its inputs or the given settings change, so that
# a fresh checkout redoes nothing that was built from the same sources.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth-slice synth-top eq-slice eq-slice-placed early-slice early-top bench model ci clean FORCE
all: synth-slice synth-top
FORCE:

include tools/layout.mk
-include flow/flow.mk
include tools/tools.mk
include scripts/checks.mk

synth-slice: $(SYNTH_SLICE)/netlist.v
synth-top: $(SYNTH_TOP)/netlist.v
eq-slice: $(EQ_SLICE)/passed

# equivalence of the last netlist that the layout wrote, scan chains in place
SLICE_PLACED_NETLIST ?= $(SLICE_PLACED_DEF:.def=.v)

eq-slice-placed: $(SLICE_PLACED_NETLIST)
	$(MAKE) --no-print-directory eq-slice EQ_SLICE=$(BUILD)/eq/vfpu_slice.placed EQ_SLICE_NETLIST=$(SLICE_PLACED_NETLIST)

# sign-off checks before routing: the slice on its placed DEF, the top on its netlist
EARLY_SLICE_DB ?= $(SLICE_PLACED_DEF)
EARLY_TOP_DB ?= $(SYNTH_TOP)/netlist.v

early-slice: $(EARLY_SLICE_DB)
	signoff run signoff/vfpu_slice.toml -j $(THREADS) --early $(EARLY_SLICE_DB) --out $(BUILD)/signoff/vfpu_slice.early

early-top: $(EARLY_TOP_DB)
	signoff run signoff/vfpu.toml -j $(THREADS) --early $(EARLY_TOP_DB) --out $(BUILD)/signoff/vfpu.early

# testbench on the RTL, through the slice's partition and the top
bench:
	signoff run signoff/vfpu_slice.toml -j $(THREADS) --only design,bench --out $(BUILD)/signoff/vfpu_slice.bench
	signoff run signoff/vfpu.toml -j $(THREADS) --only design,bench --out $(BUILD)/signoff/vfpu.bench

model:
	$(MAKE) -C model/murphi
	$(MAKE) -C model

ci:
	bash .ci/run

clean::
	rm -rf $(BUILD)/synth $(BUILD)/eq $(BUILD)/signoff $(BUILD)/ci
