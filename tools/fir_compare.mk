# Main FIR of one pair, revision B0 against revision C0, compared cycle by cycle

FIR_COMPARE_BUILD ?= build/fir_compare
FIR_COMPARE_SEEDS ?= 1 2 3 4 5 6
FIR_COMPARE_CYCLES ?= 100000
FIR_COMPARE_TIMEOUT ?= 120

# Cycles by which C0's outputs follow B0's: none, the latency is the same
FIR_COMPARE_OFFSET ?= 0

# C0 with twice the sample taken as the sample alone for Booth digit 2, one wrong partial product
FIR_COMPARE_PARTIAL_EDIT ?= s/digits_q\[3\*d + 2\] ? {sample\[7\], sample, 1'b0} : 10'sd0;/digits_q[3*d + 2] ? ((d == 2) ? {{2{sample[7]}}, sample} : {sample[7], sample, 1'b0}) : 10'sd0;/

# C0 with its sum registers clocked on the valid of the sample copies, one stage early
FIR_COMPARE_STAGE_EDIT ?= s/\.enable(resetting | valid_s2\[G\]),/.enable(resetting | valid_s1[C]),/

.PHONY: fir-compare fir-compare-case-partial fir-compare-case-stage fir-compare-cases

# Both revisions of ffe_fir under their own module names in $(FIR_COMPARE_BUILD)/$(1), the second
# argument being extra sed options for C0, and the main cursor as the block sets it
define fir_compare_sources
	rm -rf $(FIR_COMPARE_BUILD)/$(1) && mkdir -p $(FIR_COMPARE_BUILD)/$(1) && \
	sed 's/^module ffe_fir #(/module ffe_fir_b0 #(/' $(B0_RTL_DIR)/ffe_fir.v > $(FIR_COMPARE_BUILD)/$(1)/ffe_fir_b0.v && \
	sed -e 's/^module ffe_fir #(/module ffe_fir_c0 #(/' $(2) $(C0_RTL_DIR)/ffe_fir.v > $(FIR_COMPARE_BUILD)/$(1)/ffe_fir_c0.v && \
	grep -q '^module ffe_fir_b0 #(' $(FIR_COMPARE_BUILD)/$(1)/ffe_fir_b0.v && \
	grep -q '^module ffe_fir_c0 #(' $(FIR_COMPARE_BUILD)/$(1)/ffe_fir_c0.v && \
	sed -n 's/^ *parameter MAIN_CURSOR = \([0-9][0-9]*\)$$/\1/p' $(B0_RTL_DIR)/ffe.v > $(FIR_COMPARE_BUILD)/$(1)/main_cursor && \
	grep -qx '[0-9][0-9]*' $(FIR_COMPARE_BUILD)/$(1)/main_cursor
endef

# One run of the bench: folder, seed, log
define fir_compare_sim
	timeout $(FIR_COMPARE_TIMEOUT) $(SIM_EXE) sim $(SIM_KIT_MODELS) $(B0_RTL_DIR)/ffe_cg.v \
	  $(1)/ffe_fir_b0.v $(1)/ffe_fir_c0.v tests/fir_compare_tb.sv --top fir_compare_tb \
	  -G TAPS=$(TAPS) -G MAIN_CURSOR=$$(cat $(1)/main_cursor) -G OFFSET=$(FIR_COMPARE_OFFSET) \
	  --threads $(SIM_THREADS) --seed $(2) --two-state=random:$(2) \
	  --two-state-module ffe_fir_b0 --two-state-module ffe_fir_c0 \
	  +seed=$(2) +cycles=$(FIR_COMPARE_CYCLES) > $(3) 2>&1
endef

# A case: C0 with one sed edit, which must change exactly one line, and every seed must report a
# difference from B0. Arguments: folder, edit, what the edit does
define fir_compare_case
	@$(call fir_compare_sources,$(1),-e "$(2)")
	@sed 's/^module ffe_fir #(/module ffe_fir_c0 #(/' $(C0_RTL_DIR)/ffe_fir.v > $(FIR_COMPARE_BUILD)/$(1)/unchanged.v
	@changed=$$(diff $(FIR_COMPARE_BUILD)/$(1)/unchanged.v $(FIR_COMPARE_BUILD)/$(1)/ffe_fir_c0.v | grep -c '^>'); \
	removed=$$(diff $(FIR_COMPARE_BUILD)/$(1)/unchanged.v $(FIR_COMPARE_BUILD)/$(1)/ffe_fir_c0.v | grep -c '^<'); \
	if [ "$$changed" -ne 1 ] || [ "$$removed" -ne 1 ]; then \
	  echo "FIR COMPARE CASE FAIL: the edit for $(3) changes $$removed lines of $(C0_RTL_DIR)/ffe_fir.v, not one"; exit 1; \
	fi; \
	diff $(FIR_COMPARE_BUILD)/$(1)/unchanged.v $(FIR_COMPARE_BUILD)/$(1)/ffe_fir_c0.v | sed -n 's/^> *//p' | sed 's/^/edited    /'
	@fail=0; \
	for seed in $(FIR_COMPARE_SEEDS); do \
	  log=$(FIR_COMPARE_BUILD)/$(1)/seed_$$seed.log; \
	  $(call fir_compare_sim,$(FIR_COMPARE_BUILD)/$(1),$$seed,$$log); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "FIR COMPARE FAIL: seed $$seed, cycle .* differs" $$log; then \
	    echo "rejected  seed $$seed: $$(grep -m1 -o 'cycle .* differs.*' $$log)"; \
	  elif [ $$status -eq 0 ]; then \
	    echo "passed    seed $$seed: the bench did not see $(3)"; fail=1; \
	  else \
	    tail -20 $$log; echo "no result seed $$seed (exit $$status)"; fail=1; \
	  fi; \
	done; \
	if [ $$fail -eq 0 ]; then echo "FIR COMPARE CASE PASS: $(3)"; else echo "FIR COMPARE CASE FAIL: $(3)"; exit 1; fi
endef

fir-compare: $(B0_RTL_DIR)/.patched $(C0_RTL_DIR)/.patched
	@$(call fir_compare_sources,revisions,)
	@fail=0; \
	for seed in $(FIR_COMPARE_SEEDS); do \
	  log=$(FIR_COMPARE_BUILD)/revisions/seed_$$seed.log; \
	  $(call fir_compare_sim,$(FIR_COMPARE_BUILD)/revisions,$$seed,$$log); \
	  status=$$?; \
	  grep '^seed' $$log; \
	  if [ $$status -eq 0 ] && grep -q "^FIR COMPARE PASS: seed $$seed," $$log && ! grep -q 'FIR COMPARE FAIL' $$log; then \
	    grep "^FIR COMPARE PASS: seed $$seed," $$log; \
	  elif [ $$status -eq 124 ]; then \
	    echo "FAIL  seed $$seed: time-out after $(FIR_COMPARE_TIMEOUT) s"; fail=1; \
	  else \
	    grep -A1 'FIR COMPARE FAIL' $$log || tail -20 $$log; \
	    echo "FAIL  seed $$seed (exit $$status)"; fail=1; \
	  fi; \
	done; \
	if [ $$fail -eq 0 ]; then echo "FIR COMPARE PASS"; else echo "FIR COMPARE FAIL"; exit 1; fi

fir-compare-case-partial: $(B0_RTL_DIR)/.patched $(C0_RTL_DIR)/.patched
	$(call fir_compare_case,wrong_partial,$(FIR_COMPARE_PARTIAL_EDIT),the wrong partial product of Booth digit 2)

fir-compare-case-stage: $(B0_RTL_DIR)/.patched $(C0_RTL_DIR)/.patched
	$(call fir_compare_case,early_sum,$(FIR_COMPARE_STAGE_EDIT),the sum chain one stage early)

fir-compare-cases: fir-compare-case-partial fir-compare-case-stage
