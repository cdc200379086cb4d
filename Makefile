# Phalarope-FFE: synthesis, floorplan and placement of the ffe block

SHELL := /bin/bash
BUILD ?= build/ffe
THREADS ?= 8
export DIE_WIDTH ?=
# The pins of the chip's place for A0, A1, B0 and C0, as release 1.4's A0 and A1 layouts had
# them (flow/pins_a1.tcl): a layout made again keeps them, so every revision of that place has
# the same pins. D0's outline sets its own (d0/d0.mk).
export PIN_PLACEMENT ?= flow/pins_a1.tcl
# Each scan input drives a buffer of its own in every revision: the chains are stitched after the
# port buffers go in, and sign-off wants a buffer between each switching port and its logic.
export SCAN_IN_BUFFERS ?= 1
# The port buffers are kept from the repairs in every revision: sign-off wants a buffer between
# each switching port and its logic, and a repair on a short path can take one out (flow/place.tcl).
export KEEP_PORT_BUFFERS ?= 1
# A0's placement hook: the spare cluster in the scan pins' channel (B0, C0 and D0 set their own)
export PLACE_HOOK ?= flow/scan_channel_spares.tcl
export MACRO_CLOCK_LEADS ?=
export MACRO_CLOCK_ABOVE_GATES ?=
export CORNER_RC ?=
export SPARE_CLUSTERS ?=
# Setup repair given back on paths with slack to spare (flow/giveback.tcl), in A0 as in C0 and
# D0: A0's layout with the chip's pins and buffered scan inputs finished at 62.5%, above the
# outline's 62% within half a point, and 62.2% with it. B0, below 62%, keeps its repair (b0/b0.mk).
export SETUP_GIVEBACK ?= 1
export ROUTED_EXTRACTION ?=
export MACRO_CLOCK_LEAD_FILE ?=
export SETUP_GIVEBACK_FLOOR ?=
export OUTLINE ?=
# The floorplan scripts of an outline other than the requirements' (revision D0's)
FLOORPLAN_OUTLINE_FILES ?=

include flow/config.mk
include $(PLATFORM_DIR)/config.mk
include tools/tools.mk
# OpenROAD, for the extraction of routed designs where ROUTED_EXTRACTION=openroad (flow/extraction.tcl)
export ROUTED_EXTRACTION_EXE := $(OPENROAD_EXE)
include eco/a1.mk
include b0/b0.mk
include c0/c0.mk
include d0/d0.mk
include tools/in_compare.mk
include tools/event_bit.mk
include tools/rdc_check.mk
include tools/slicer_write.mk
include tools/fir_compare.mk
include tools/equivalence.mk
include tools/cross_equivalence.mk
include tools/fourstate.mk
include tools/scan_shift.mk
include tools/bench_a1.mk

.PHONY: synth floorplan place checks check-cases report ir picture congestion-map clean ci views FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/2_place.odb

# Stage inputs
# The wires by corner (CORNER_RC) of a revision that sets them are an input of every stage from
# placement on.
corner_rc_hash = $(if $(CORNER_RC), CORNER_RC=$(CORNER_RC))
giveback_hash = $(if $(SETUP_GIVEBACK), SETUP_GIVEBACK=$(SETUP_GIVEBACK))$(if $(SETUP_GIVEBACK_FLOOR), SETUP_GIVEBACK_FLOOR=$(SETUP_GIVEBACK_FLOOR))

# A stage is redone only when the content of its inputs changes. Each stamp holds the hashes of
# one stage's inputs and is rewritten only when they differ from the last run's.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*\// /'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

SYNTH_INPUTS = $(VERILOG_FILES) $(SDC_FILE) $(SDC_SHARED) flow/config.mk tools/tools.mk tools/synth.tcl tools/synth_report.tcl
FLOORPLAN_INPUTS = $(BUILD)/synth.v $(SDC_FILE) $(SDC_SHARED) flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/cell_overhang.py flow/pdn.tcl flow/scan.tcl $(PIN_PLACEMENT) $(FLOORPLAN_OUTLINE_FILES)
PLACE_INPUTS = $(BUILD)/floorplan.hash $(SDC_FILE) $(SDC_SHARED) flow/settings.tcl flow/corner_rc.tcl flow/giveback.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl flow/scan_channel_spares.tcl $(PLACE_HOOK)

$(BUILD)/synth.hash: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),TAPS=$(TAPS) DONT_USE=$(SYNTH_DONT_USE))

$(BUILD)/floorplan.hash: $(BUILD)/synth.v FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS),DIE_WIDTH=$(DIE_WIDTH)$(if $(OUTLINE), OUTLINE=$(OUTLINE)))

$(BUILD)/place.hash: $(BUILD)/floorplan.hash FORCE
	$(call hash_inputs,$(PLACE_INPUTS),SCAN_IN_BUFFERS=$(SCAN_IN_BUFFERS) KEEP_PORT_BUFFERS=$(KEEP_PORT_BUFFERS)$(corner_rc_hash)$(if $(SPARE_CLUSTERS), SPARE_CLUSTERS=$(SPARE_CLUSTERS))$(giveback_hash))

# Synthesis
$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(run_synthesis)

# Floorplan: outline, keep-out, macros, pins, grid
$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.hash
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

# Placement: scan, spares, chains, repair
$(BUILD)/2_place.odb: $(BUILD)/place.hash $(BUILD)/1_floorplan.odb
	$(call run_stage,flow/place.tcl,2_place)

# Own checks on the placed design
# Each check runs, and the target fails if any of them does.
checks: $(BUILD)/2_place.odb
	@set -o pipefail; status=0; \
	for check in utilisation spares floorplan; do \
	  $(call run_openroad,scripts/check_$$check.tcl) 2>&1 | grep -v '^\[INFO' || status=1; \
	done; \
	exit $$status

# The own checks on damaged copies of the placed design, each of which must fail
CHECK_CASES = keepout_cell:floorplan pin_edge:floorplan macro_flipped:floorplan chain_cut:floorplan spares_east:spares \
  die_square:floorplan cells_removed:utilisation
check-cases: $(BUILD)/2_place.odb
	@for case in $(CHECK_CASES); do \
	  damage=$${case%%:*}; check=$${case##*:}; \
	  env DAMAGE=$$damage $(call run_openroad,tests/cases/damage_layout.tcl) > $(BUILD)/logs/case_$$damage.log 2>&1 || exit 1; \
	  if env CHECK_DEF=$(BUILD)/cases/$$damage.def $(call run_openroad,scripts/check_$$check.tcl) >> $(BUILD)/logs/case_$$damage.log 2>&1; then \
	    echo "$$damage: passed check_$$check"; exit 1; \
	  fi; \
	  echo "$$damage: rejected by check_$$check"; grep FAIL $(BUILD)/logs/case_$$damage.log; \
	done

# Worst paths by group on the placed design
report: $(BUILD)/2_place.odb
	mkdir -p $(BUILD)/reports; set -o pipefail; $(call run_openroad,scripts/report_paths.tcl) 2>&1 | grep -v '^\[INFO' | tee $(BUILD)/reports/2_place_paths.txt

# Cell area by unit against the rows' area of each region of the floorplan, on any stage
REGION_STAGE ?= 2_place
REGION_POWER ?=
.PHONY: regions
regions:
	mkdir -p $(BUILD)/reports
	set -o pipefail; env CHECK_STAGE=$(REGION_STAGE) REGION_POWER=$(REGION_POWER) $(call run_openroad,scripts/report_regions.tcl) 2>&1 | grep -v '^\[INFO' \
	  | tee $(BUILD)/reports/$(REGION_STAGE)_regions.txt

# Worst setup path of clk by named group on any stage (GROUP_STAGE), with the extracted wires of
# GROUP_SPEF where given
GROUP_STAGE ?= 2_place
GROUP_SPEF ?=
.PHONY: groups
groups:
	mkdir -p $(BUILD)/reports $(BUILD)/logs
	set -o pipefail; env RESULTS_DIR=$(BUILD) CHECK_STAGE=$(GROUP_STAGE) GROUP_SPEF=$(GROUP_SPEF) GROUP_REPORT=$(BUILD)/reports/$(GROUP_STAGE)_groups.txt \
	  THREADS=$(THREADS) $(PNR_EXE) -exit scripts/report_groups.tcl > $(BUILD)/logs/$(GROUP_STAGE)_groups.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(GROUP_STAGE)_groups.log; exit 1; }
	cat $(BUILD)/reports/$(GROUP_STAGE)_groups.txt

# Setup endpoints of clk by group at the slow corner, on any stage (ENDPOINT_STAGE), with the
# extracted wires of ENDPOINT_SPEF where given
ENDPOINT_STAGE ?= 2_place
ENDPOINT_SPEF ?=
.PHONY: endpoints
endpoints:
	mkdir -p $(BUILD)/reports
	set -o pipefail; env CHECK_STAGE=$(ENDPOINT_STAGE) ENDPOINT_SPEF=$(ENDPOINT_SPEF) \
	  ENDPOINT_REPORT=$(BUILD)/reports/$(ENDPOINT_STAGE)_endpoints.txt \
	  $(call run_openroad,scripts/report_endpoints.tcl) > $(BUILD)/logs/$(ENDPOINT_STAGE)_endpoints.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(ENDPOINT_STAGE)_endpoints.log; exit 1; }
	cat $(BUILD)/reports/$(ENDPOINT_STAGE)_endpoints.txt

# Static drop estimate on the placed design
ir: $(BUILD)/2_place.odb
	mkdir -p $(BUILD)/reports; set -o pipefail; $(call run_openroad,scripts/report_ir.tcl) 2>&1 | grep -v '^\[INFO' | tee $(BUILD)/reports/2_place_ir.txt

# Layout picture of a stage
PICTURE_STAGE ?= 2_place
picture: $(BUILD)/$(PICTURE_STAGE).odb
	env PICTURE_STAGE=$(PICTURE_STAGE) $(call run_openroad,scripts/picture.tcl)

# Routing congestion map: OpenROAD's global route of the clock-tree stage, drawn as a heat map
congestion-map: $(BUILD)/3_cts.odb
	env RESULTS_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_splash -gui -exit scripts/congestion_map.tcl \
	  > $(BUILD)/logs/congestion_map.log 2>&1 || { tail -20 $(BUILD)/logs/congestion_map.log; exit 1; }
	grep -A10 'Final congestion report' $(BUILD)/logs/congestion_map.log

clean:
	rm -rf $(BUILD)

# Integration run, as the README gives it
ci:
	bash scripts/run_ci.sh

# Sign-off of the project: both revisions rebuilt to GDS, the sign-off command on each and the
# project's own checks; SIGNOFF_ARGS=--record renews runs/signoff.csv
.PHONY: signoff
signoff:
	bash scripts/run_signoff.sh
include flow/back_end.mk
include flow/views.mk
include flow/abstract.mk
