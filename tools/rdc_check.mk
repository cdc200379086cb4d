# Reset-domain check (scripts/rdc_check.py) on the RTL of A0, A1, B0 and C0 (C0's RTL is also
# D0's): no flop takes as data a signal that is changed asynchronously by a reset that does not
# clear that flop, except the first flop of a synchroniser, for the clk and the mclk flops
# against rst_n and against mrst_n.

RDC_BUILD ?= build/rdc_check
RDC_KIT_MODELS = --kit $(SRAM_DIR)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  --kit $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  --kit $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  --kit $(PDK_ROOT)/$(PLATFORM)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Two cases that the check must reject, each an edit of A0's ffe_regs_front.v:
# - core: the front end reset by the management reset alone, as before the core reset cleared it;
# - mgmt: the payload cleared by the management reset too (the port outputs' reset), while the
#   core, which that reset leaves running, copies it.
RDC_CASE_EDIT_core = s/negedge mgmt_core_rst_n/negedge mgmt_rst_n/; s/!mgmt_core_rst_n/!mgmt_rst_n/
RDC_CASE_EDIT_mgmt = /Payload, held for the core/,/^  end/ s/mgmt_core_rst_n/port_rst_n/g
RDC_CASE_EXPECT_core = RDC CHECK FAIL: case_core: mclk flop u_regs.u_front.state.*not cleared by rst_n, takes .*ack_m
RDC_CASE_EXPECT_mgmt = RDC CHECK FAIL: case_mgmt: clk flop u_regs.u_file.wr_c, not cleared by mrst_n, takes u_regs.wr_m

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
	@fail=0; \
	for case in core mgmt; do \
	  dir=$(RDC_BUILD)/case_$$case; rm -rf $$dir; mkdir -p $$dir; \
	  cp $(VERILOG_FILES) $$dir/; \
	  if [ $$case = core ]; then edit='$(RDC_CASE_EDIT_core)'; expect='$(RDC_CASE_EXPECT_core)'; \
	  else edit='$(RDC_CASE_EDIT_mgmt)'; expect='$(RDC_CASE_EXPECT_mgmt)'; fi; \
	  sed -i -e "$$edit" $$dir/ffe_regs_front.v; \
	  if cmp -s $(RTL_DIR)/ffe_regs_front.v $$dir/ffe_regs_front.v; then \
	    echo "RDC CHECK CASE FAIL: $$case: the edit matches nothing in ffe_regs_front.v"; fail=1; continue; \
	  fi; \
	  log=$(RDC_BUILD)/case_$$case.log; \
	  python3 scripts/rdc_check.py $(RDC_KIT_MODELS) --label case_$$case --work $${dir}_work \
	    $(addprefix $$dir/,$(notdir $(VERILOG_FILES))) > $$log 2>&1; \
	  status=$$?; \
	  grep 'RDC CHECK' $$log; \
	  if [ $$status -eq 1 ] && grep -q "$$expect" $$log \
	      && grep -q "RDC CHECK FAIL: case_$$case: [0-9]* violations, 0 errors" $$log; then \
	    echo "RDC CHECK CASE PASS: $$case: rejected"; \
	  else \
	    echo "RDC CHECK CASE FAIL: $$case: exit $$status"; fail=1; \
	  fi; \
	done; \
	if [ $$fail -ne 0 ]; then exit 1; fi; \
	echo "RDC CHECK CASE PASS: the front end reset by mgmt_rst_n alone, and the payload cleared by mrst_n, are both rejected"
