# Revision B0, included by the Makefile: A1's RTL with the power patch applied to a copy, taken
# through the A0 flow in its own build folder. rtl/, eco/ and the A0 scripts stay as they are.

B0_BUILD ?= build/ffe_b0
B0_RTL_DIR = $(B0_BUILD)/rtl
B0_PATCH = b0/power.patch
B0_VERILOG_FILES = $(addprefix $(B0_RTL_DIR)/,$(notdir $(VERILOG_FILES)))

.PHONY: b0-rtl b0-flow b0

b0-rtl: $(B0_RTL_DIR)/.patched

# RTL: A1's patched files with the power patch on top, redone when any of them changes
$(B0_BUILD)/rtl.hash: $(A1_RTL_DIR)/.patched FORCE
	$(call hash_inputs,$(A1_VERILOG_FILES) $(B0_PATCH))

$(B0_RTL_DIR)/.patched: $(B0_BUILD)/rtl.hash
	rm -rf $(B0_RTL_DIR)
	mkdir -p $(B0_RTL_DIR)
	cp $(A1_VERILOG_FILES) $(B0_RTL_DIR)/
	patch -s -d $(B0_BUILD) -p1 --no-backup-if-mismatch < $(B0_PATCH)
	touch $@

$(B0_VERILOG_FILES): $(B0_RTL_DIR)/.patched

# Layout: the A0 flow from synthesis to GDS on the B0 RTL, with A1's pins
B0_PIN_PLACEMENT = flow/pins_a1.tcl

b0-flow: $(B0_RTL_DIR)/.patched
	$(MAKE) --no-print-directory finish BUILD=$(B0_BUILD) RTL_DIR=$(B0_RTL_DIR) PIN_PLACEMENT=$(B0_PIN_PLACEMENT) \
	  THREADS=$(THREADS)

# The pin placement file, written again from A1's finished layout
.PHONY: pin-placement
pin-placement: $(A1_BUILD)/final.def
	python3 scripts/write_pin_placement.py $(A1_BUILD)/final.def $(B0_PIN_PLACEMENT)

# Design description of B0 for sign-off: the B0 RTL, and the bench runs of A1
$(B0_BUILD)/design.json: design.json eco/design_a1.py $(B0_RTL_DIR)/.patched
	python3 eco/design_a1.py design.json $(B0_RTL_DIR) $@

# Everything of B0 that sign-off reads
b0: b0-flow $(B0_BUILD)/design.json
