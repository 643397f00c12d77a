# Final revision: a copy of the base sources with the patches of eco/ applied, its synthesis and its own checks

FINAL := $(BUILD)/final
FINAL_SRC := $(FINAL)/src
FINAL_PATCHES := eco/final.patch eco/final_tb.patch
FINAL_INPUTS = $(sort $(shell find rtl tb tests/cases designs -type f))

.PHONY: final-src final-tables final-tables-fault final-synth final-unit final-unit-fault final-slice-bench

final-src: $(FINAL_SRC)/applied

$(FINAL)/src.sha: FORCE
	$(call content_stamp,$(FINAL_INPUTS) $(FINAL_PATCHES) eco/final.mk,)

# The copy is patched beside the old one, which it replaces only at the end, so that runs on the
# copy see no gap. A patch that no longer applies removes both, to leave nothing to build or test.
$(FINAL_SRC)/applied: $(FINAL)/src.sha
	rm -rf $(FINAL_SRC).new
	mkdir -p $(FINAL_SRC).new/tests
	cp -r rtl tb designs $(FINAL_SRC).new/
	cp -r tests/cases $(FINAL_SRC).new/tests/
	for patch in $(FINAL_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL_SRC).new -i $(CURDIR)/$$patch \
			|| { rm -rf $(FINAL_SRC) $(FINAL_SRC).new; echo "$$patch does not apply to the base sources"; exit 1; }; \
	done
	touch $(FINAL_SRC).new/applied
	rm -rf $(FINAL_SRC)
	mv $(FINAL_SRC).new $(FINAL_SRC)

# The seed tables in the patch must be what their generator writes
final-tables: final-src
	python3 eco/estimate_tables.py | cmp - $(FINAL_SRC)/rtl/vfpu_estimate_tables.vh
	@echo "seed tables agree with eco/estimate_tables.py"

# The comparison must fail on a table with one entry changed
final-tables-fault: final-src
	mkdir -p $(FINAL)/fault
	sed "s/7'd64: reciprocal_seed = 7'd42;/7'd64: reciprocal_seed = 7'd18;/" $(FINAL_SRC)/rtl/vfpu_estimate_tables.vh \
		> $(FINAL)/fault/vfpu_estimate_tables.vh
	! python3 eco/estimate_tables.py | cmp - $(FINAL)/fault/vfpu_estimate_tables.vh
	@echo "the table comparison failed on the changed entry, as it must"

# Synthesis of the final slice by the base's rule, into a folder of its own. The copy's sources find
# their own headers first, since includes are looked up beside the including file.
FINAL_SYNTH_SLICE := $(FINAL)/synth/vfpu_slice

final-synth: final-src
	$(MAKE) --no-print-directory synth-slice SYNTH_SLICE=$(FINAL_SYNTH_SLICE) \
		SLICE_RTL="$(call json_list,designs/vfpu_slice_final.json,files)" RTL_HEADERS="$$(echo $(FINAL_SRC)/rtl/*.vh)"

# Unit bench of the estimate ops on the final slice, and its fault
final-unit: final-src
	$(MAKE) --no-print-directory -C tests/unit/estimate run

final-unit-fault: final-src
	$(MAKE) --no-print-directory -C tests/unit/estimate check-fault

# The slice's own testbench on the final slice
final-slice-bench: final-src
	$(MAKE) --no-print-directory slice-bench SLICE_BENCH_DESIGN=designs/vfpu_slice_final.json \
		SLICE_BENCH_TB=$(FINAL_SRC)/tb/vfpu_slice_tb.sv SLICE_BENCH_DIR=$(FINAL)/slice_bench

clean::
	rm -rf $(FINAL)
