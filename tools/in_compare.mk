# Pairing delay line of ffe_in, revision A1 against revision B0, compared cycle by cycle

IN_COMPARE_BUILD ?= build/in_compare
IN_COMPARE_SEEDS ?= 1 2 3 4 5 6
IN_COMPARE_CYCLES ?= 20000
IN_COMPARE_TIMEOUT ?= 120

# B0 with its read index one entry older, for the case that the bench must reject
IN_COMPARE_CASE_EDIT ?= s/- {1'b0, slicer_delay}/- {1'b0, slicer_delay} - 6'd1/

.PHONY: in-compare in-compare-case

# Both revisions of ffe_in under their own module names in $(IN_COMPARE_BUILD)/$(1), the second
# argument being extra sed options for B0
define in_compare_sources
	rm -rf $(IN_COMPARE_BUILD)/$(1)
	mkdir -p $(IN_COMPARE_BUILD)/$(1)
	sed 's/^module ffe_in (/module ffe_in_a1 (/' $(A1_RTL_DIR)/ffe_in.v > $(IN_COMPARE_BUILD)/$(1)/ffe_in_a1.v
	sed -e 's/^module ffe_in (/module ffe_in_b0 (/' $(2) $(B0_RTL_DIR)/ffe_in.v > $(IN_COMPARE_BUILD)/$(1)/ffe_in_b0.v
	grep -q '^module ffe_in_a1 (' $(IN_COMPARE_BUILD)/$(1)/ffe_in_a1.v
	grep -q '^module ffe_in_b0 (' $(IN_COMPARE_BUILD)/$(1)/ffe_in_b0.v
endef

# One run of the bench: folder, seed, log
define in_compare_sim
	timeout $(IN_COMPARE_TIMEOUT) $(SIM_EXE) sim $(SIM_KIT_MODELS) $(B0_RTL_DIR)/ffe_cg.v \
	  $(1)/ffe_in_a1.v $(1)/ffe_in_b0.v tests/in_compare_tb.sv --top in_compare_tb \
	  --threads $(SIM_THREADS) --seed $(2) --two-state=random:$(2) \
	  --two-state-module ffe_in_a1 --two-state-module ffe_in_b0 \
	  +seed=$(2) +cycles=$(IN_COMPARE_CYCLES) > $(3) 2>&1
endef

in-compare: $(A1_RTL_DIR)/.patched $(B0_RTL_DIR)/.patched
	@$(call in_compare_sources,revisions,)
	@fail=0; \
	for seed in $(IN_COMPARE_SEEDS); do \
	  log=$(IN_COMPARE_BUILD)/revisions/seed_$$seed.log; \
	  $(call in_compare_sim,$(IN_COMPARE_BUILD)/revisions,$$seed,$$log); \
	  status=$$?; \
	  grep '^seed' $$log; \
	  if [ $$status -eq 0 ] && grep -q "^IN COMPARE PASS: seed $$seed," $$log && ! grep -q 'IN COMPARE FAIL' $$log; then \
	    echo "PASS  seed $$seed"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "FAIL  seed $$seed: time-out after $(IN_COMPARE_TIMEOUT) s"; fail=1; \
	  else \
	    grep -A1 'IN COMPARE FAIL' $$log || tail -20 $$log; \
	    echo "FAIL  seed $$seed (exit $$status)"; fail=1; \
	  fi; \
	done; \
	if [ $$fail -eq 0 ]; then echo "IN COMPARE PASS"; else echo "IN COMPARE FAIL"; exit 1; fi

# Every seed must report a difference between A1 and the shifted read of B0
in-compare-case: $(A1_RTL_DIR)/.patched $(B0_RTL_DIR)/.patched
	@$(call in_compare_sources,shifted_read,-e "$(IN_COMPARE_CASE_EDIT)")
	@if sed 's/^module ffe_in (/module ffe_in_b0 (/' $(B0_RTL_DIR)/ffe_in.v | cmp -s - $(IN_COMPARE_BUILD)/shifted_read/ffe_in_b0.v; then \
	  echo "IN COMPARE CASE FAIL: the read index edit matches nothing in $(B0_RTL_DIR)/ffe_in.v"; exit 1; \
	fi
	@fail=0; \
	for seed in $(IN_COMPARE_SEEDS); do \
	  log=$(IN_COMPARE_BUILD)/shifted_read/seed_$$seed.log; \
	  $(call in_compare_sim,$(IN_COMPARE_BUILD)/shifted_read,$$seed,$$log); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "IN COMPARE FAIL: seed $$seed, cycle .* differs" $$log; then \
	    echo "rejected  seed $$seed: $$(grep -m1 -o 'cycle .* differs.*' $$log)"; \
	  elif [ $$status -eq 0 ]; then \
	    echo "passed    seed $$seed: the bench did not see the shifted read"; fail=1; \
	  else \
	    tail -20 $$log; echo "no result seed $$seed (exit $$status)"; fail=1; \
	  fi; \
	done; \
	if [ $$fail -eq 0 ]; then echo "IN COMPARE CASE PASS"; else echo "IN COMPARE CASE FAIL"; exit 1; fi
