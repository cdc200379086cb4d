# Revision A1, included by the Makefile: the RTL patch applied to a copy of the A0 RTL, the
# metal-only ECO on A0's finished database, A1's GDS, and the XOR of its base layers with A0's.
# A0's RTL and scripts stay as they are; everything of A1 is built in $(A1_BUILD).

A1_BUILD ?= build/ffe_a1
A1_RTL_DIR = $(A1_BUILD)/rtl
A1_PATCH = eco/a1.patch
A1_VERILOG_FILES = $(addprefix $(A1_RTL_DIR)/,$(notdir $(VERILOG_FILES)))

.PHONY: a1-rtl a1-eco a1-gds a1-xor

a1-rtl: $(A1_RTL_DIR)/.patched
a1-eco: $(A1_BUILD)/final.odb
a1-gds: $(A1_BUILD)/final.gds

# RTL: the A0 files with the patch applied, redone when either changes
$(A1_BUILD)/rtl.hash: FORCE
	$(call hash_inputs,$(VERILOG_FILES) $(A1_PATCH))

$(A1_RTL_DIR)/.patched: $(A1_BUILD)/rtl.hash
	rm -rf $(A1_RTL_DIR)
	mkdir -p $(A1_RTL_DIR)
	cp $(VERILOG_FILES) $(A1_RTL_DIR)/
	patch -s -d $(A1_BUILD) -p1 --no-backup-if-mismatch < $(A1_PATCH)
	touch $@

$(A1_VERILOG_FILES): $(A1_RTL_DIR)/.patched

# ECO on A0's finished database; the list of spares used is copied into doc/
A1_ECO_INPUTS = $(BUILD)/final.odb $(SDC_FILE) $(SDC_SHARED) flow/settings.tcl eco/a1_eco.tcl

$(A1_BUILD)/eco.hash: $(BUILD)/final.odb FORCE
	$(call hash_inputs,$(A1_ECO_INPUTS))

$(A1_BUILD)/final.odb: $(A1_BUILD)/eco.hash
	mkdir -p $(A1_BUILD)/logs
	env A0_RESULTS_DIR=$(BUILD) RESULTS_DIR=$(A1_BUILD) THREADS=$(THREADS) $(PNR_EXE) -exit eco/a1_eco.tcl \
	  > $(A1_BUILD)/logs/a1_eco.log 2>&1 || { tail -40 $(A1_BUILD)/logs/a1_eco.log; exit 1; }
	cat $(A1_BUILD)/reports/a1_eco_summary.txt
	cp $(A1_BUILD)/a1_spares.rst doc/a1_spares.rst

$(A1_BUILD)/final.def $(A1_BUILD)/final.v: $(A1_BUILD)/final.odb

# GDS of A1, merged as A0's
$(A1_BUILD)/final.gds: $(A1_BUILD)/final.odb
	$(PYTHON_EXE) flow/merge_gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(A1_BUILD)/final.def $@ \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  > $(A1_BUILD)/logs/final_gds.log 2>&1 || { tail -20 $(A1_BUILD)/logs/final_gds.log; exit 1; }
	tail -1 $(A1_BUILD)/logs/final_gds.log

# Design description of A1 for sign-off: the patched RTL and every bench run with +revision=A1
$(A1_BUILD)/design.json: design.json eco/design_a1.py $(A1_RTL_DIR)/.patched
	python3 eco/design_a1.py design.json $(A1_RTL_DIR) $@

# Synthesis of the A1 RTL, which sign-off's equivalence check compares the A1 netlist with
A1_SYNTH_BUILD = $(A1_BUILD)/synth
.PHONY: a1-synth
a1-synth: $(A1_RTL_DIR)/.patched
	$(MAKE) --no-print-directory synth BUILD=$(A1_SYNTH_BUILD) RTL_DIR=$(A1_RTL_DIR) THREADS=$(THREADS)

# Equivalence of the A1 netlist with the A1 RTL, by the project's equivalence target
.PHONY: a1-equivalence
a1-equivalence: $(A1_RTL_DIR)/.patched $(A1_BUILD)/final.odb
	$(MAKE) --no-print-directory equivalence EQUIV_ODB=$(A1_BUILD)/final.odb \
	  EQUIV_VERILOG_FILES="$(A1_VERILOG_FILES)" EQUIV_RTL_NAME="the revision A1 RTL in $(A1_RTL_DIR)"

# XOR of every layer below Metal1 between A0's and A1's GDS, and the case it must fail on:
# A1's GDS with one cell moved
KIT_LAYER_PROPERTIES = $(PDK_ROOT)/$(PLATFORM)/libs.tech/klayout/tech/sg13g2.lyp
.PHONY: a1-xor a1-xor-case
a1-xor: $(BUILD)/final.gds $(A1_BUILD)/final.gds
	mkdir -p $(A1_BUILD)/reports
	set -o pipefail; $(PYTHON_EXE) scripts/xor_base_layers.py $(BUILD)/final.gds $(A1_BUILD)/final.gds \
	  $(KIT_LAYER_PROPERTIES) --threads $(THREADS) | tee $(A1_BUILD)/reports/a1_xor.txt

a1-xor-case: $(BUILD)/final.gds $(A1_BUILD)/final.gds
	mkdir -p $(A1_BUILD)/cases
	$(PYTHON_EXE) tests/cases/move_cell_gds.py $(A1_BUILD)/final.gds $(A1_BUILD)/cases/moved_cell.gds
	if $(PYTHON_EXE) scripts/xor_base_layers.py $(BUILD)/final.gds $(A1_BUILD)/cases/moved_cell.gds \
	  $(KIT_LAYER_PROPERTIES) --threads $(THREADS) > $(A1_BUILD)/cases/moved_cell_xor.txt; then \
	  echo "moved cell: passed the XOR"; exit 1; \
	fi
	grep 'XOR FAIL' $(A1_BUILD)/cases/moved_cell_xor.txt
	echo "moved cell: rejected by the XOR"

# Own checks of the finished A1 design: spare coverage by the spares still unused, floorplan and
# keep-out (GDS included), utilisation
.PHONY: a1-checks a1-scan-shift a1-fourstate
a1-checks: $(A1_BUILD)/final.gds
	@set -o pipefail; status=0; \
	for check in spares floorplan utilisation; do \
	  env RESULTS_DIR=$(A1_BUILD) CHECK_STAGE=final SPARES_UNUSED_ONLY=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD_EXE) -no_splash -no_init -exit scripts/check_$$check.tcl 2>&1 | grep -v '^\[INFO' || status=1; \
	done; \
	exit $$status

# Scan shift through all 8 chains of the A1 netlist, and the four-state reset simulation of the A1 RTL
a1-scan-shift: $(A1_BUILD)/final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_ODB=$(A1_BUILD)/final.odb

a1-fourstate: $(A1_RTL_DIR)/.patched
	$(MAKE) --no-print-directory fourstate RTL_DIR=$(A1_RTL_DIR) BUILD=$(A1_BUILD)/rtl_checks

# Everything of A1 that sign-off reads
.PHONY: a1
a1: $(A1_BUILD)/final.gds $(A1_BUILD)/design.json a1-synth
