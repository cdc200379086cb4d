# SLICER_DELAY written during traffic: the capture bursts in progress restart, on the RTL of A0,
# A1, B0 and C0, which D0 shares (tests/slicer_write_tb.sv)

SLICER_WRITE_BUILD ?= build/slicer_write
SLICER_WRITE_TIMEOUT ?= 120

# A0 with the restart taken out of the capture unit, for the case that the bench must reject
SLICER_WRITE_CASE_EDIT = s/ || restart)/)/

.PHONY: slicer-write slicer-write-case

# One run of the bench: log, then the RTL files
define slicer_write_sim
	timeout $(SLICER_WRITE_TIMEOUT) $(SIM_EXE) sim $(SIM_KIT_MODELS) $(2) tests/slicer_write_tb.sv \
	  --top slicer_write_tb -G TAPS=$(TAPS) --threads $(SIM_THREADS) > $(1) 2>&1
endef

slicer-write: $(A1_RTL_DIR)/.patched $(B0_RTL_DIR)/.patched $(C0_RTL_DIR)/.patched
	@mkdir -p $(SLICER_WRITE_BUILD)
	@fail=0; \
	for revision in a0 a1 b0 c0; do \
	  log=$(SLICER_WRITE_BUILD)/$$revision.log; \
	  case $$revision in \
	    a0) files="$(VERILOG_FILES)" ;; \
	    a1) files="$(A1_VERILOG_FILES)" ;; \
	    b0) files="$(B0_VERILOG_FILES)" ;; \
	    c0) files="$(C0_VERILOG_FILES)" ;; \
	  esac; \
	  $(call slicer_write_sim,$$log,$$files); \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^SLICER WRITE PASS: 2 writes .*, 8 first words after a write at word 0,' $$log \
	      && ! grep -q 'SLICER WRITE FAIL' $$log; then \
	    echo "PASS  $$revision: $$(grep -m1 '^SLICER WRITE PASS' $$log)"; \
	  else \
	    tail -20 $$log; echo "FAIL  $$revision (exit $$status)"; fail=1; \
	  fi; \
	done; \
	if [ $$fail -eq 0 ]; then echo "SLICER WRITE CHECK PASS"; else echo "SLICER WRITE CHECK FAIL"; exit 1; fi

# The bench must reject A0 without the restart, at the first word after each write and at the
# pass that reads the burst in progress at it, and nowhere else
slicer-write-case:
	@rm -rf $(SLICER_WRITE_BUILD)/no_restart
	@mkdir -p $(SLICER_WRITE_BUILD)/no_restart/rtl
	@cp $(VERILOG_FILES) $(SLICER_WRITE_BUILD)/no_restart/rtl/
	@sed -i -e '$(SLICER_WRITE_CASE_EDIT)' $(SLICER_WRITE_BUILD)/no_restart/rtl/ffe_cap.v
	@if cmp -s $(RTL_DIR)/ffe_cap.v $(SLICER_WRITE_BUILD)/no_restart/rtl/ffe_cap.v; then \
	  echo "SLICER WRITE CASE FAIL: the edit matches nothing in $(RTL_DIR)/ffe_cap.v"; exit 1; \
	fi
	@log=$(SLICER_WRITE_BUILD)/no_restart.log; \
	$(call slicer_write_sim,$$log,$(addprefix $(SLICER_WRITE_BUILD)/no_restart/rtl/,$(notdir $(VERILOG_FILES)))); \
	status=$$?; \
	first=$$(grep -c '^SLICER WRITE FAIL: first word: ' $$log); \
	across=$$(grep -c '^SLICER WRITE FAIL: pass across write: ' $$log); \
	others=$$(grep '^SLICER WRITE FAIL: ' $$log | grep -v -e '^SLICER WRITE FAIL: first word: ' \
	  -e '^SLICER WRITE FAIL: pass across write: ' -e '^SLICER WRITE FAIL: [0-9]* failures ' | wc -l); \
	if [ $$status -eq 1 ] && [ "$$first" -eq 2 ] && [ "$$across" -eq 2 ] && [ "$$others" -eq 0 ]; then \
	  echo "rejected: $$first first words and $$across passes across a write failed, no other check"; \
	  echo "SLICER WRITE CASE PASS"; \
	elif [ $$status -eq 0 ]; then \
	  echo "SLICER WRITE CASE FAIL: the bench passed the capture unit without the restart"; exit 1; \
	else \
	  tail -20 $$log; \
	  echo "SLICER WRITE CASE FAIL: exit $$status, $$first first-word, $$across pass-across-write and $$others other failures"; \
	  exit 1; \
	fi
