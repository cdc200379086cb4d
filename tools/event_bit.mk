# Sticky prune-timeout bit at EVENT bit 0 in the register file of A1 and of B0, with a timeout of
# one cycle before, in and after the cycle in which a write of 1 acts (tests/event_bit_tb.sv)

EVENT_BIT_BUILD ?= build/event_bit
EVENT_BIT_TIMEOUT ?= 120
EVENT_BIT_CELL_MODELS = +define+FUNCTIONAL \
  $(PDK_ROOT)/$(PLATFORM)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/$(PLATFORM)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# A1 with a clear that wins over a set in the same cycle, for the case that the bench must reject
EVENT_BIT_CASE_EDIT = s/timeout_event <= (|timeout) | (timeout_event \& ~timeout_clear);/timeout_event <= ((|timeout) | timeout_event) \& ~timeout_clear;/

.PHONY: event-bit event-bit-case

# One run of the bench: log, then the sources and options
define event_bit_sim
	timeout $(EVENT_BIT_TIMEOUT) $(SIM_EXE) sim $(EVENT_BIT_CELL_MODELS) $(2) tests/event_bit_tb.sv \
	  --top event_bit_tb --threads 1 > $(1) 2>&1
endef

event-bit: $(A1_RTL_DIR)/.patched $(B0_RTL_DIR)/.patched
	@mkdir -p $(EVENT_BIT_BUILD)
	@fail=0; \
	for revision in a1 b0; do \
	  log=$(EVENT_BIT_BUILD)/$$revision.log; \
	  if [ $$revision = a1 ]; then \
	    $(call event_bit_sim,$$log,$(A1_RTL_DIR)/ffe_regs_file.v); \
	  else \
	    $(call event_bit_sim,$$log,+define+REVISION_B0 $(B0_RTL_DIR)/ffe_cg.v $(B0_RTL_DIR)/ffe_regs_file.v); \
	  fi; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^EVENT BIT PASS: .* 4 of them after a write in the cycle of a timeout' $$log \
	      && ! grep -q 'EVENT BIT FAIL' $$log; then \
	    echo "PASS  $$revision: $$(grep -m1 '^EVENT BIT PASS' $$log)"; \
	  else \
	    tail -20 $$log; echo "FAIL  $$revision (exit $$status)"; fail=1; \
	  fi; \
	done; \
	if [ $$fail -eq 0 ]; then echo "EVENT BIT CHECK PASS"; else echo "EVENT BIT CHECK FAIL"; exit 1; fi

# The bench must reject A1 with the clear winning, in the cycle of the timeout and nowhere else
event-bit-case: $(A1_RTL_DIR)/.patched
	@mkdir -p $(EVENT_BIT_BUILD)/clear_wins
	@sed -e '$(EVENT_BIT_CASE_EDIT)' $(A1_RTL_DIR)/ffe_regs_file.v > $(EVENT_BIT_BUILD)/clear_wins/ffe_regs_file.v
	@if cmp -s $(A1_RTL_DIR)/ffe_regs_file.v $(EVENT_BIT_BUILD)/clear_wins/ffe_regs_file.v; then \
	  echo "EVENT BIT CASE FAIL: the edit matches nothing in $(A1_RTL_DIR)/ffe_regs_file.v"; exit 1; \
	fi
	@log=$(EVENT_BIT_BUILD)/clear_wins.log; \
	$(call event_bit_sim,$$log,$(EVENT_BIT_BUILD)/clear_wins/ffe_regs_file.v); \
	status=$$?; \
	misses=$$(grep -c 'EVENT BIT FAIL: cycle .* expected 1 (one-cycle timeout of pair ., 0 cycle(s) after' $$log); \
	others=$$(grep 'EVENT BIT FAIL: cycle' $$log | grep -vc ', 0 cycle(s) after'); \
	if [ $$status -eq 1 ] && [ "$$misses" -eq 4 ] && [ "$$others" -eq 0 ]; then \
	  echo "rejected: $$misses same-cycle reads failed, no other read"; echo "EVENT BIT CASE PASS"; \
	elif [ $$status -eq 0 ]; then \
	  echo "EVENT BIT CASE FAIL: the bench passed the clear that wins"; exit 1; \
	else \
	  tail -20 $$log; echo "EVENT BIT CASE FAIL: exit $$status, $$misses same-cycle and $$others other failed reads"; exit 1; \
	fi
