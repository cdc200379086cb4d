# Bench of the revision A1 RTL: the A0 RTL with the patch of eco/ applied to a copy (eco/a1.mk),
# every run of design.json with +revision=A1, so that the bench expects the cursor override and
# the sticky timeout bit.

A1_BENCH_RUNS = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
# The A0 RTL in place of A1's, for the case that the bench must reject
BENCH_A1_FILES ?= $(A1_VERILOG_FILES)

.PHONY: bench-a1

bench-a1: $(A1_RTL_DIR)/.patched
	@mkdir -p $(BUILD)/bench_a1
	@fail=0; for run in $(A1_BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -c 'a-zA-Z0-9=\n' '_'); \
	  log=$(BUILD)/bench_a1/$$name.log; \
	  timeout 300 $(SIM_EXE) sim $(SIM_KIT_MODELS) $(BENCH_A1_FILES) tb/ffe_tb.sv --top ffe_tb \
	    --threads $(SIM_THREADS) $$args +revision=A1 +period_ns=6.25 > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  A1 $$args"; \
	  else \
	    echo "FAIL  A1 $$args (exit $$status): $$(grep -m1 'ERROR\|BENCH FAIL' $$log)"; fail=1; \
	  fi; \
	done; \
	[ $$fail -eq 0 ] && echo "BENCH A1 PASS" || { echo "BENCH A1 FAIL"; exit 1; }
