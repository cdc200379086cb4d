# Reset-domain check of the mclk flops (scripts/rdc_check.py) on the RTL of A0, A1, B0 and C0
# (C0's RTL is also D0's): no mclk flop that the core reset leaves running takes as data a signal
# that the core reset changes asynchronously, except the first flop of a synchroniser.

RDC_BUILD ?= build/rdc_check
RDC_KIT_MODELS = --kit $(SRAM_DIR)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  --kit $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  --kit $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  --kit $(PDK_ROOT)/$(PLATFORM)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The front end reset by the management reset alone, as before the core reset cleared it: the
# case that the check must reject
RDC_CASE_EDIT = s/negedge mgmt_core_rst_n/negedge mgmt_rst_n/; s/!mgmt_core_rst_n/!mgmt_rst_n/

.PHONY: rdc-check rdc-check-case

rdc-check: $(A1_RTL_DIR)/.patched $(B0_RTL_DIR)/.patched $(C0_RTL_DIR)/.patched
	@mkdir -p $(RDC_BUILD)
	@fail=0; \
	for revision in a0 a1 b0 c0; do \
	  case $$revision in \
	    a0) files="$(VERILOG_FILES)";; \
	    a1) files="$(A1_VERILOG_FILES)";; \
	    b0) files="$(B0_VERILOG_FILES)";; \
	    c0) files="$(C0_VERILOG_FILES)";; \
	  esac; \
	  log=$(RDC_BUILD)/$$revision.log; \
	  python3 scripts/rdc_check.py $(RDC_KIT_MODELS) --label $$revision --work $(RDC_BUILD)/$$revision $$files > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^RDC CHECK PASS' $$log && ! grep -q 'RDC CHECK FAIL' $$log; then \
	    cat $$log; \
	  else \
	    tail -20 $$log; echo "FAIL  $$revision (exit $$status)"; fail=1; \
	  fi; \
	done; \
	if [ $$fail -eq 0 ]; then echo "RDC CHECK PASS (A0, A1, B0, C0)"; else echo "RDC CHECK FAIL"; exit 1; fi

rdc-check-case:
	@mkdir -p $(RDC_BUILD)/case
	@cp $(VERILOG_FILES) $(RDC_BUILD)/case/
	@sed -i -e '$(RDC_CASE_EDIT)' $(RDC_BUILD)/case/ffe_regs_front.v
	@if cmp -s $(RTL_DIR)/ffe_regs_front.v $(RDC_BUILD)/case/ffe_regs_front.v; then \
	  echo "RDC CHECK CASE FAIL: the edit matches nothing in ffe_regs_front.v"; exit 1; \
	fi
	@log=$(RDC_BUILD)/case.log; \
	python3 scripts/rdc_check.py $(RDC_KIT_MODELS) --label case --work $(RDC_BUILD)/case_work \
	  $(addprefix $(RDC_BUILD)/case/,$(notdir $(VERILOG_FILES))) > $$log 2>&1; \
	status=$$?; \
	grep 'RDC CHECK' $$log; \
	if [ $$status -eq 1 ] && grep -q 'RDC CHECK FAIL: case: mclk flop u_regs.u_front.state.*takes .*ack_m' $$log \
	    && grep -q 'RDC CHECK FAIL: case: [0-9]* violations, 0 errors' $$log; then \
	  echo "RDC CHECK CASE PASS: the front end reset by mgmt_rst_n alone is rejected"; \
	else \
	  echo "RDC CHECK CASE FAIL: exit $$status"; exit 1; \
	fi
