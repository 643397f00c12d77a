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

.PHONY: all synth-slice synth-top eq-slice eq-slice-placed early-slice early-top bench slice-bench model ci signoff signoff-r12 signoff-r11 clean FORCE
all: synth-slice synth-top
FORCE:

include tools/layout.mk
-include flow/flow.mk
include tools/tools.mk
include scripts/checks.mk
include scripts/mask.mk
-include eco/final.mk
-include eco/r12.mk
-include eco/r13.mk
include flow/final.mk
include flow/metal/trial.mk
include flow/metal/r12.mk
include flow/metal/spare_trial.mk
include flow/grade.mk
include flow/grade_handoff.mk
include scripts/speed_grade.mk
include scripts/macro_paths.mk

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

# The slice's own testbench with its lanes' clock edges counted. The slice's sign-off runs it as an
# extra bench on the ports alone.
SLICE_BENCH_DESIGN ?= designs/vfpu_slice.json
SLICE_BENCH_TB ?= tb/vfpu_slice_tb.sv
SLICE_BENCH_DIR ?= $(BUILD)/slice_bench
SLICE_BENCH_PERIOD ?= 1.176
SLICE_BENCH_RUNS := test=reset,seed=1 test=gating,seed=2

# The bench runs for well under a second, so the model is compiled without optimization.
slice-bench:
	rm -rf $(SLICE_BENCH_DIR)
	mkdir -p $(SLICE_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(addprefix -I,$(call json_list,$(SLICE_BENCH_DESIGN),inc)) \
		--top-module vfpu_slice_tb --Mdir $(SLICE_BENCH_DIR)/obj -j $(THREADS) -o vfpu_slice_tb +define+VFPU_LANE_CLOCKS \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(call json_list,$(SLICE_BENCH_DESIGN),files) \
		tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeregfile_64x64.v $(SLICE_BENCH_TB) > $(SLICE_BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(SLICE_BENCH_DIR)/build.log; exit 1; }
	@status=0; for run in $(SLICE_BENCH_RUNS); do \
		$(SLICE_BENCH_DIR)/obj/vfpu_slice_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(SLICE_BENCH_PERIOD) > $(SLICE_BENCH_DIR)/$$run.log 2>&1; \
		grep -m 3 "^ERROR" $(SLICE_BENCH_DIR)/$$run.log; \
		echo "$$run: $$(grep -h -m 1 "^BENCH" $(SLICE_BENCH_DIR)/$$run.log || echo no verdict)"; \
		grep -q "^BENCH PASS" $(SLICE_BENCH_DIR)/$$run.log || status=1; \
	done; exit $$status

model:
	$(MAKE) -C model/murphi
	$(MAKE) -C model

ci:
	bash .ci/run

# Sign-off of the unit: every level built from the sources to GDS, the sign-off command on each
# slice and then its top, and the project's own checks on the routed levels, the target checks last.
# Thread counts are pinned so that a run repeats; the first failing step stops it. make signoff is
# release 1.3, the 1 GHz speed grade; make signoff-r12 is release 1.2, the metal-only change on the
# 1.1 levels, and make signoff-r11 is release 1.1 as it was signed off.
SIGNOFF_THREADS := 8
SIGNOFF_LOG := $(BUILD)/signoff_steps.txt
signoff_make = $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) NUM_CORES=$(SIGNOFF_THREADS)
signoff_step = @start=$$(date +%s); echo "step $(1)" | tee -a $(SIGNOFF_LOG); \
	if $(2); then echo "done $(1) $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_LOG); \
	else echo "make signoff: step '$(1)' failed after $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_LOG); exit 1; fi
# A level's whole run: the verdict is its log's last line, and the slice must pass outright
signoff_level = $(SIGNOFF_LOCK) signoff run signoff/$(1).toml --record -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(2) \
	> $(BUILD)/signoff/$(2).log 2>&1; status=$$?; tail -n 3 $(BUILD)/signoff/$(2).log; \
	test $$status -eq 0 && tail -n 1 $(BUILD)/signoff/$(2).log | grep -Eq "^SIGNOFF ($(3))"

signoff:
	@mkdir -p $(BUILD)/signoff; echo "make signoff (release 1.3) at $$(git rev-parse --short HEAD), $$(date -u +%FT%TZ)" | tee $(SIGNOFF_LOG)
	$(call signoff_step,1.1 slice layout,$(signoff_make) gds-slice views-slice)
	$(call signoff_step,1.1 top layout,$(signoff_make) gds-top)
	$(call signoff_step,1.1 final slice layout,$(signoff_make) final-layout-slice)
	$(call signoff_step,1.1 final top layout,$(signoff_make) final-layout-top)
	$(call signoff_step,1.1 levels against the base-layer record,$(signoff_make) r12-base-layers)
	$(call signoff_step,1.2 top,$(signoff_make) r12-src r12-final-src r12-synth r12-layout)
	$(call signoff_step,1.3 sources,$(signoff_make) r13-src r13-tb-patch-check)
	$(call signoff_step,bench patch fault,$(signoff_make) r13-tb-patch-fault)
	$(call signoff_step,1 GHz slice layout,$(signoff_make) ghz-layout-slice)
	$(call signoff_step,1 GHz top layout,$(signoff_make) ghz-layout-top)
	$(call signoff_step,1 GHz levels against their base-layer record,$(signoff_make) ghz-check-base-layers)
	$(call signoff_step,1 GHz top power sources,$(signoff_make) ghz-check-power-sources)
	$(call signoff_step,1 GHz slice sign-off,$(call signoff_level,vfpu_slice_1ghz,vfpu_slice_1ghz.full,PASS))
	$(call signoff_step,1 GHz top sign-off,$(call signoff_level,vfpu_1ghz,vfpu_1ghz.full,PASS))
	$(call signoff_step,1 GHz floorplan against the base,$(signoff_make) ghz-check-floorplan)
	$(call signoff_step,pins against the release 1.0 record,$(signoff_make) $(ghz_vars) check-pins)
	$(call signoff_step,scan shift,$(signoff_make) $(ghz_vars) scan-shift SCAN_STAGE=6_final $(ghz_checks))
	$(call signoff_step,four-state,$(signoff_make) four-state FOUR_STATE_DESIGN=designs/vfpu_1ghz.json FOUR_STATE_RUN=1ghz)
	$(call signoff_step,four-state replay fault,$(signoff_make) four-state-replay-fault)
	$(call signoff_step,flat timing,$(signoff_make) ghz-flat-timing)
	$(call signoff_step,register-file paths,$(signoff_make) ghz-macro-paths MACRO_PARASITICS=$(BUILD)/signoff/vfpu_slice_1ghz.full/parasitics)
	$(call signoff_step,drc rail vias,$(signoff_make) $(ghz_vars) drc-macro-rails $(ghz_checks))
	$(call signoff_step,hand-off views,$(signoff_make) ghz-handoff)
	$(call signoff_step,hand-off clock,$(signoff_make) ghz-handoff-clock-check)
	$(call signoff_step,targets,$(signoff_make) $(ghz_vars) check-targets $(ghz_checks))
	@echo "make signoff: every step passed" | tee -a $(SIGNOFF_LOG)

signoff-r12:
	@mkdir -p $(BUILD)/signoff; echo "make signoff-r12 (release 1.2) at $$(git rev-parse --short HEAD), $$(date -u +%FT%TZ)" | tee $(SIGNOFF_LOG)
	$(call signoff_step,slice layout,$(signoff_make) gds-slice views-slice)
	$(call signoff_step,top layout,$(signoff_make) gds-top)
	$(call signoff_step,final slice layout,$(signoff_make) final-layout-slice)
	$(call signoff_step,final top layout,$(signoff_make) final-layout-top)
	$(call signoff_step,1.1 levels against the base-layer record,$(signoff_make) r12-base-layers)
	$(call signoff_step,base-layer check fault,$(signoff_make) check-base-layers-fault)
	$(call signoff_step,1.2 sources,$(signoff_make) r12-src r12-final-src)
	$(call signoff_step,1.2 synthesis,$(signoff_make) r12-synth)
	$(call signoff_step,metal change,$(signoff_make) r12-layout)
	$(call signoff_step,splice fault,$(signoff_make) r12-splice-fault)
	$(call signoff_step,mask reports,$(signoff_make) r12-mask-reports)
	$(call signoff_step,mask report fault,$(signoff_make) mask-report-fault)
	$(call signoff_step,slice sign-off,$(call signoff_level,vfpu_slice,vfpu_slice.full,PASS))
	$(call signoff_step,final slice sign-off,$(call signoff_level,vfpu_slice_final,vfpu_slice_final.full,PASS))
	$(call signoff_step,top power sources,$(signoff_make) check-power-sources-top)
	$(call signoff_step,1.2 top sign-off,$(call signoff_level,vfpu_r12,vfpu_r12.full,PASS))
	$(call signoff_step,final top power sources,$(signoff_make) final-check-power-sources)
	$(call signoff_step,1.2 final top sign-off,$(call signoff_level,vfpu_final_r12,vfpu_final_r12.full,PASS))
	$(call signoff_step,changed windows DRC,$(signoff_make) r12-drc-windows)
	$(call signoff_step,final floorplan against the base,$(signoff_make) final-check-floorplan)
	$(call signoff_step,pins against the release 1.0 record,$(signoff_make) check-pins $(r12_checks) && $(signoff_make) check-pins $(final_vars) $(r12_final_checks))
	$(call signoff_step,scan shift,$(signoff_make) scan-shift SCAN_STAGE=6_final $(r12_checks) SCAN_DIR=$(BUILD)/checks/r12/scan_shift)
	$(call signoff_step,four-state,$(signoff_make) r12-src four-state FOUR_STATE_DESIGN=designs/vfpu_r12.json FOUR_STATE_RUN=r12)
	$(call signoff_step,flat timing func,$(signoff_make) flat-timing $(r12_flat))
	$(call signoff_step,flat timing shift,$(signoff_make) flat-timing-shift $(r12_flat))
	$(call signoff_step,register-file paths,$(signoff_make) macro-paths MACRO_PARASITICS=$(BUILD)/signoff/vfpu_slice.full/parasitics && $(signoff_make) final-macro-paths MACRO_PARASITICS=$(BUILD)/signoff/vfpu_slice_final.full/parasitics)
	$(call signoff_step,drc rail vias,$(signoff_make) drc-macro-rails $(r12_checks) TOP_SIGNOFF_RUN=vfpu_r12.full)
	$(call signoff_step,final scan shift,$(signoff_make) $(final_vars) scan-shift SCAN_STAGE=6_final $(r12_final_checks) SCAN_DIR=$(BUILD)/checks/r12_final/scan_shift)
	$(call signoff_step,final four-state,$(signoff_make) r12-final-src four-state FOUR_STATE_DESIGN=designs/vfpu_final_r12.json FOUR_STATE_RUN=r12_final)
	$(call signoff_step,four-state replay fault,$(signoff_make) four-state-replay-fault)
	$(call signoff_step,final flat timing func,$(signoff_make) $(final_vars) flat-timing $(r12_final_flat))
	$(call signoff_step,final flat timing shift,$(signoff_make) $(final_vars) flat-timing-shift $(r12_final_flat))
	$(call signoff_step,final drc rail vias,$(signoff_make) $(final_vars) drc-macro-rails $(r12_final_checks) TOP_SIGNOFF_RUN=vfpu_final_r12.full)
	$(call signoff_step,targets,$(signoff_make) check-targets $(r12_checks) TOP_SIGNOFF_RUN=vfpu_r12.full CHECKS_DIR=$(BUILD)/checks/r12)
	$(call signoff_step,final targets,$(signoff_make) check-targets $(final_targets) $(r12_final_checks) TOP_SIGNOFF_RUN=vfpu_final_r12.full CHECKS_DIR=$(BUILD)/checks/r12_final)
	@echo "make signoff: every step passed" | tee -a $(SIGNOFF_LOG)

# The own checks of release 1.2 read the changed tops' folders
r12_checks = CHECK_TOP_DIR=$(R12_PNR)/vfpu CHECK_FLAT_DIR=$(R12_PNR)/vfpu/flat
r12_final_checks = CHECK_TOP_DIR=$(R12_PNR)/vfpu_final CHECK_FLAT_DIR=$(R12_PNR)/vfpu_final/flat
r12_flat = FLAT_TOP_DIR=$(R12_PNR)/vfpu FLAT_DIR=$(R12_PNR)/vfpu/flat
r12_final_flat = FLAT_TOP_DIR=$(R12_PNR)/vfpu_final FLAT_DIR=$(R12_PNR)/vfpu_final/flat

signoff-r11:
	@mkdir -p $(BUILD)/signoff; echo "make signoff at $$(git rev-parse --short HEAD), $$(date -u +%FT%TZ)" | tee $(SIGNOFF_LOG)
	$(call signoff_step,slice layout,$(signoff_make) gds-slice views-slice)
	$(call signoff_step,slice sign-off,$(call signoff_level,vfpu_slice,vfpu_slice.full,PASS))
	$(call signoff_step,top layout,$(signoff_make) gds-top)
	$(call signoff_step,top power sources,$(signoff_make) check-power-sources-top)
	$(call signoff_step,top sign-off,$(call signoff_level,vfpu,vfpu.full,PASS|OPEN))
	$(call signoff_step,final slice layout,$(signoff_make) final-layout-slice)
	$(call signoff_step,final slice sign-off,$(call signoff_level,vfpu_slice_final,vfpu_slice_final.full,PASS))
	$(call signoff_step,final top layout,$(signoff_make) final-layout-top)
	$(call signoff_step,final floorplan against the base,$(signoff_make) final-check-floorplan)
	$(call signoff_step,pins against the release 1.0 record,$(signoff_make) check-pins final-check-pins)
	$(call signoff_step,final top power sources,$(signoff_make) final-check-power-sources)
	$(call signoff_step,final top sign-off,$(call signoff_level,vfpu_final,vfpu_final.full,PASS|OPEN))
	$(call signoff_step,scan shift,$(signoff_make) scan-shift SCAN_STAGE=6_final)
	$(call signoff_step,four-state,$(signoff_make) four-state)
	$(call signoff_step,flat timing func,$(signoff_make) flat-timing)
	$(call signoff_step,flat timing shift,$(signoff_make) flat-timing-shift)
	$(call signoff_step,drc rail vias,$(signoff_make) drc-macro-rails)
	$(call signoff_step,final scan shift,$(signoff_make) $(final_vars) scan-shift SCAN_STAGE=6_final SCAN_DIR=$(BUILD)/checks/final/scan_shift)
	$(call signoff_step,final four-state,$(signoff_make) final-src four-state FOUR_STATE_DESIGN=designs/vfpu_final.json FOUR_STATE_RUN=final)
	$(call signoff_step,final flat timing func,$(signoff_make) $(final_vars) flat-timing)
	$(call signoff_step,final flat timing shift,$(signoff_make) $(final_vars) flat-timing-shift)
	$(call signoff_step,final drc rail vias,$(signoff_make) $(final_vars) drc-macro-rails TOP_SIGNOFF_RUN=vfpu_final.full)
	$(call signoff_step,base-layer record,$(signoff_make) base-layers-record BASE_LAYERS_DIR=$(BUILD)/base_layers)
	$(call signoff_step,base-layer check fault,$(signoff_make) check-base-layers-fault)
	$(call signoff_step,targets,$(signoff_make) check-targets)
	$(call signoff_step,final targets,$(signoff_make) check-targets $(final_targets))
	@echo "make signoff: every step passed" | tee -a $(SIGNOFF_LOG)

# Targets of the final revision: its own layouts and runs, and its own utilization target
final_targets = $(final_vars) SLICE_SIGNOFF_RUN=vfpu_slice_final.full TOP_SIGNOFF_RUN=vfpu_final.full \
	CHECKS_DIR=$(BUILD)/checks/final TARGET_ARGS="--slice-utilization 0.54"

clean::
	rm -rf $(BUILD)/synth $(BUILD)/eq $(BUILD)/signoff $(BUILD)/ci

