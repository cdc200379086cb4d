# Hand-off views of each revision, included by the Makefile
# Each build folder in VIEW_BUILDS gets its views from its own final database, in its views/
# folder. Revision A0 is built in $(BUILD) and A1 in build/ffe_a1, so 'make views
# VIEW_BUILDS=build/ffe' writes those of A0 alone.

.PHONY: views views-check-cases views-manifest views-compare views-compare-case views-port-slacks

VIEW_BUILDS ?= $(BUILD) build/ffe_a1
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift capture
VIEW_FILES = ffe.gds ffe.lef ffe.v ffe_pg.v $(VIEW_CORNERS:%=ffe_%.lib) $(VIEW_CORNERS:%=ffe_%.spef) $(VIEW_MODES:%=ffe_%.sdc)

views: $(foreach build,$(VIEW_BUILDS),$(addprefix $(build)/views/,$(VIEW_FILES)))

# Libraries by corner
VIEW_LIB_FILES_slow = $(SLOW_LIB_FILES)
VIEW_LIB_FILES_typ = $(TYP_LIB_FILES)
VIEW_LIB_FILES_fast = $(FAST_LIB_FILES)

# Wires by corner
# Sign-off times the slow corner with maximum RC and the fast corner with minimum RC, which for
# this kit are the nominal capacitance times 1.12 and 0.88 (the sign-off command's timing notes).
# It extracts once and changes only the capacitance unit of each corner's SPEF file. The views
# take their wires the same way, so that the slow and fast models and the reference pins of the
# constraints see sign-off's corners.
VIEW_CAP_FACTOR_slow = 1.12
VIEW_CAP_FACTOR_typ = 1
VIEW_CAP_FACTOR_fast = 0.88

# One session of flow/views.tcl on build folder $(1): step $(2), log name $(3), more variables $(4),
# and the tool, the layout tool unless $(5) names another
define run_view
	mkdir -p $(1)/views $(1)/views_work $(1)/logs
	env RESULTS_DIR=$(1) VIEWS_DIR=$(1)/views VIEWS_WORK_DIR=$(1)/views_work THREADS=$(THREADS) VIEW_STEP=$(2) \
	  OUTLINE=$(VIEW_OUTLINE_$(notdir $(1))) $(4) \
	  $(or $(5),$(PNR_EXE)) -exit flow/views.tcl > $(1)/logs/views_$(3).log 2>&1 || { tail -30 $(1)/logs/views_$(3).log; exit 1; }
endef

# Every file named must exist and hold something
define check_outputs
	@for file in $(1); do \
	  if [ -s $$file ]; then echo "$$file: $$(stat -c %s $$file) bytes"; else echo "$$file: missing or empty"; exit 1; fi; \
	done
endef

# One corner's SPEF file from the nominal one: nominal file, corner file, capacitance factor
# A file whose unit line is not there exactly once would be copied unscaled, so the step fails.
define scale_spef
	mkdir -p $(dir $(2))
	@count=$$(grep -c '^\*C_UNIT 1 PF$$' $(1)); \
	if [ "$$count" != 1 ]; then echo "$(1): $$count lines '*C_UNIT 1 PF', not one"; exit 1; fi
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(3) PF/' $(1) > $(2).tmp
	@count=$$(grep -c '^\*C_UNIT $(3) PF$$' $(2).tmp); \
	if [ "$$count" != 1 ]; then echo "$(2): $$count lines '*C_UNIT $(3) PF', not one"; rm -f $(2).tmp; exit 1; fi
	mv $(2).tmp $(2)
endef

# The constraints of a mode in a build folder: constraints/ffe_MODE.sdc, or a revision's own,
# keyed by the folder's name (revision C0's functional mode runs its core clock at 180 MHz)
view_mode_sdc = $(or $(VIEW_MODE_SDC_$(notdir $(1))_$(2)),constraints/ffe_$(2).sdc)
VIEW_MODE_SDC_$(notdir $(C0_BUILD))_func = $(C0_SDC_FILE)
VIEW_MODE_SDC_$(notdir $(D0_BUILD))_func = $(C0_SDC_FILE)

# The outline of a build folder: revision D0's is square (OUTLINE=square), the others the
# requirements'
VIEW_OUTLINE_$(notdir $(D0_BUILD)) = square

# The view rule of one mode's constraints: build folder, mode, constraints
# The rule ends in an empty line, so that the rules of several modes stay apart.
define view_sdc_rule
$(1)/views/ffe_$(2).sdc: $(3) $(SDC_SHARED) $(1)/final.odb $(1)/views_work/final_odb.md5 $(1)/views/ffe_slow.spef $(1)/views/ffe_fast.spef flow/views.tcl
	$$(call run_view,$(1),sdc,sdc_$(2),VIEW_MODE=$(2) VIEW_MODE_SDC=$(3))
	$$(call check_outputs,$$@)
	! grep -q '^set_driving_cell -library' $$@

endef

# Rules of one build folder
# Every view also depends on a stamp of the final database's content, which is rewritten only
# when that content changes: a run that keeps the database with 'make -o FOLDER/final.odb' (the
# release sign-off does) still writes the views again after a new layout, never keeps those of an
# earlier one.
define view_rules
$(1)/views_work/final_odb.md5: $(1)/final.odb FORCE
	@mkdir -p $$(@D)
	@md5sum < $(1)/final.odb | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "final database of $(1) changed: its views are written again"; fi

$(1)/views/ffe.gds: $(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call check_outputs,$$@)

$(1)/views/ffe.lef $(1)/views/ffe.v $(1)/views/ffe_pg.v &: $(1)/final.odb $(1)/views_work/final_odb.md5 flow/views.tcl flow/settings.tcl scripts/check_views.tcl
	$$(call run_view,$(1),abstract,abstract)
	$$(call check_outputs,$(1)/views/ffe.lef $(1)/views/ffe.v $(1)/views/ffe_pg.v)
	env OUTLINE=$(VIEW_OUTLINE_$(notdir $(1))) tclsh scripts/check_views.tcl $(1)/views/ffe.v $(1)/views/ffe.lef

# One nominal extraction, then each corner's copy
$(1)/views_work/ffe_nominal.spef: $(1)/final.odb $(1)/views_work/final_odb.md5 flow/views.tcl
	$$(call run_view,$(1),spef,spef,,$(OPENROAD_EXE) -no_splash -no_init)
	$$(call check_outputs,$$@)

# The factors are kept in a file that changes only with them, so that each SPEF file is
# written again when its factor changes.
$(1)/views_work/cap_factors.txt: FORCE
	@mkdir -p $$(@D)
	@echo '$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEW_CAP_FACTOR_$(corner)))' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "capacitance factors of $(1): $$$$(cat $$@)"; fi

$(VIEW_CORNERS:%=$(1)/views/ffe_%.spef): $(1)/views/ffe_%.spef: $(1)/views_work/ffe_nominal.spef $(1)/views_work/cap_factors.txt
	$$(call scale_spef,$$<,$$@,$$(VIEW_CAP_FACTOR_$$*))
	$$(call check_outputs,$$@)

$(foreach mode,$(VIEW_MODES),$(call view_sdc_rule,$(1),$(mode),$(call view_mode_sdc,$(1),$(mode))))

# The timing models read the func mode's constraints without the driving cells.
$(1)/views_work/liberty_func.sdc: $(1)/views/ffe_func.sdc
	mkdir -p $$(@D)
	grep -v '^set_driving_cell ' $$< > $$@
	! grep -q set_driving_cell $$@
	$$(call check_outputs,$$@)

$(VIEW_CORNERS:%=$(1)/views/ffe_%.lib): $(1)/views/ffe_%.lib: $(1)/final.odb $(1)/views_work/final_odb.md5 $(1)/views/ffe_%.spef \
  $(1)/views_work/liberty_func.sdc $(1)/views/ffe.v flow/views.tcl scripts/check_views.tcl
	$$(call run_view,$(1),liberty,liberty_$$*,VIEW_CORNER=$$* VIEW_LIB_FILES="$$(VIEW_LIB_FILES_$$*)" VIEW_SDC=$(1)/views_work/liberty_func.sdc)
	$$(call check_outputs,$$@)
	env OUTLINE=$(VIEW_OUTLINE_$(notdir $(1))) tclsh scripts/check_views.tcl $(1)/views/ffe.v $$@
endef

$(foreach build,$(sort $(VIEW_BUILDS)),$(eval $(call view_rules,$(build))))

# The view check on damaged copies of the abstract, each of which it must reject: the abstract
# as the layout tool first writes it, a TopMetal2 obstruction, and a sample pin 100 um inside
VIEW_CASES = $(BUILD)/views_work/cases
views-check-cases: $(BUILD)/views/ffe.lef $(BUILD)/views/ffe.v
	mkdir -p $(VIEW_CASES)
	cp $(BUILD)/views_work/ffe_bloated.lef $(VIEW_CASES)/keepout_closed.lef
	awk '{ print } /^  OBS$$/ { print "    LAYER TopMetal2 ;"; print "     RECT  1000 600 1010 610 ;" }' \
	  $(BUILD)/views/ffe.lef > $(VIEW_CASES)/topmetal2_obstruction.lef
	awk '/^  PIN afe_data\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 100; $$4 += 100 } /^  END afe_data\[0\]$$/ { pin = 0 } { print }' \
	  $(BUILD)/views/ffe.lef > $(VIEW_CASES)/pin_inside.lef
	@for lef in keepout_closed topmetal2_obstruction pin_inside; do \
	  if tclsh scripts/check_views.tcl $(BUILD)/views/ffe.v $(VIEW_CASES)/$$lef.lef > $(VIEW_CASES)/$$lef.log 2>&1; then \
	    echo "$$lef: passed the view check"; exit 1; \
	  fi; \
	  echo "$$lef: rejected by the view check"; grep FAIL $(VIEW_CASES)/$$lef.log; \
	done

# Revision of a build folder, by the folder's name
VIEW_REVISION_ffe = A0
VIEW_REVISION_ffe_a1 = A1
VIEW_REVISION_ffe_b0 = B0
VIEW_REVISION_ffe_c0 = C0
VIEW_REVISION_ffe_d0 = D0
view_revision = $(or $(VIEW_REVISION_$(notdir $(1))),$(error $(1): the folder's name gives no revision))
view_folders = $(foreach build,$(VIEW_BUILDS),$(call view_revision,$(build))=$(build)/views)

# Views against those of a release
# The manifest holds each view's content hash with its dates left out, and its key figures.
# Release 1.6 lays out all five revisions again (the register port's payload held through a
# management reset); its manifest is written from the build of the commit that made those
# layouts, and a rebuild must give the same GDS, abstract and netlists of every revision.
# 'make views-manifest' writes the manifest from the build folders.
VIEW_RELEASE = 1.6
VIEW_MANIFEST = runs/views_release_$(subst .,_,$(VIEW_RELEASE)).tsv
VIEW_KEPT_LAYOUTS = A0,A1,B0,C0,D0
view_compare = python3 scripts/compare_views.py compare --release $(VIEW_RELEASE) --kept $(VIEW_KEPT_LAYOUTS) $(VIEW_MANIFEST)

views-manifest:
	python3 scripts/compare_views.py manifest --release $(VIEW_RELEASE) --output $(VIEW_MANIFEST) $(view_folders)

views-compare:
	$(view_compare) $(view_folders)

# The comparison on damaged copies of A0's views, each of which it must reject: the netlist with
# one inverter resized, and the views without the typical timing model
VIEW_COMPARE_CASES = $(BUILD)/views_work/compare_cases
views-compare-case: $(addprefix $(BUILD)/views/,$(VIEW_FILES))
	rm -rf $(VIEW_COMPARE_CASES)
	mkdir -p $(VIEW_COMPARE_CASES)/netlist_edited $(VIEW_COMPARE_CASES)/view_missing
	for file in $(VIEW_FILES); do \
	  ln -s $(abspath $(BUILD)/views)/$$file $(VIEW_COMPARE_CASES)/netlist_edited/$$file; \
	  ln -s $(abspath $(BUILD)/views)/$$file $(VIEW_COMPARE_CASES)/view_missing/$$file; \
	done
	rm $(VIEW_COMPARE_CASES)/netlist_edited/ffe.v $(VIEW_COMPARE_CASES)/view_missing/ffe_typ.lib
	sed '0,/ sg13g2_inv_1 /s// sg13g2_inv_2 /' $(BUILD)/views/ffe.v > $(VIEW_COMPARE_CASES)/netlist_edited/ffe.v
	! cmp -s $(BUILD)/views/ffe.v $(VIEW_COMPARE_CASES)/netlist_edited/ffe.v
	@for case in netlist_edited:ffe.v view_missing:ffe_typ.lib; do \
	  name=$${case%%:*}; file=$${case#*:}; log=$(VIEW_COMPARE_CASES)/$$name.log; \
	  if $(view_compare) $(call view_revision,$(BUILD))=$(VIEW_COMPARE_CASES)/$$name > $$log 2>&1; then \
	    echo "$$name: passed the comparison"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL $(call view_revision,$(BUILD)) $$file: " $$log; then \
	    echo "$$name: failed, but not on $$file"; tail -5 $$log; exit 1; \
	  fi; \
	  echo "$$name: rejected by the comparison"; grep '^FAIL' $$log; \
	done

# Port slacks of the timing models against sign-off's
# Each folder's func model is timed as one instance in a wrapper, at the slow corner for setup and
# at the fast one for hold, with the port delays of its SDC view, and the netlist of the views
# with the same constraints and SPEF beside it. Sign-off's slacks of the same ports come from its
# run of the configuration named like the folder. VIEW_BASELINE_DIR may name a folder that holds
# a release's build folders under the same names: their views are then timed too, on the same
# final databases.
STA_EXE ?= sta
# The views' timing models fail the comparison where a worst port slack lies further than this
# from sign-off's (ns)
PORT_SLACK_TOLERANCE ?= 0.010
VIEW_SIGNOFF_DIR ?= build/signoff
VIEW_BASELINE_DIR ?=
PORT_SLACK_TABLE ?= $(firstword $(VIEW_BUILDS))/views_work/port_slacks.rst
PORT_SLACK_LABELS = $(if $(VIEW_BASELINE_DIR),release) views
PORT_SLACK_COLUMNS = $(if $(VIEW_BASELINE_DIR),release model {release $(VIEW_RELEASE) model}) \
  views model {model} views netlist {netlist}

# Sessions of one build folder $(1): label $(2), views folder $(3)
define port_slack_rules
$(1)/views_work/port_slacks/$(2)_%_model.tsv: $(3)/ffe_%.lib $(3)/ffe_%.spef $(3)/ffe_func.sdc $(3)/ffe.v $(1)/final.odb scripts/port_slack_models.tcl
	mkdir -p $$(@D) $(1)/logs
	env PORT_SLACK_STEP=ports RESULTS_DIR=$(1) PORT_VIEWS=$(3) PORT_WORK=$$(@D) PORT_LABEL=$(2) PORT_CORNER=$$* \
	  PORT_LIB_FILES="$$(VIEW_LIB_FILES_$$*)" THREADS=$(THREADS) $(PNR_EXE) -exit scripts/port_slack_models.tcl \
	  > $(1)/logs/port_slacks_$(2)_$$*.log 2>&1 || { tail -20 $(1)/logs/port_slacks_$(2)_$$*.log; exit 1; }
	env PORT_SLACK_STEP=model PORT_VIEWS=$(3) PORT_WORK=$$(@D) PORT_LABEL=$(2) PORT_CORNER=$$* \
	  PORT_CELL_LIBS="$$(foreach lib,$$(VIEW_LIB_FILES_$$*),$$(if $$(findstring /sg13g2_stdcell_,$$(lib)),$$(lib)))" $(STA_EXE) -no_init -no_splash -threads 1 \
	  -exit scripts/port_slack_models.tcl >> $(1)/logs/port_slacks_$(2)_$$*.log 2>&1 || { tail -20 $(1)/logs/port_slacks_$(2)_$$*.log; exit 1; }
	grep -E '^reference pin|port delays moved' $(1)/logs/port_slacks_$(2)_$$*.log
	$$(call check_outputs,$$@ $$(@D)/$(2)_$$*_netlist.tsv)

endef

$(foreach build,$(sort $(VIEW_BUILDS)),$(eval $(call port_slack_rules,$(build),views,$(build)/views)))
$(if $(VIEW_BASELINE_DIR),$(foreach build,$(sort $(VIEW_BUILDS)),$(eval $(call port_slack_rules,$(build),release,$(VIEW_BASELINE_DIR)/$(notdir $(build))/views))))

views-port-slacks: $(foreach build,$(VIEW_BUILDS),$(foreach label,$(PORT_SLACK_LABELS),$(build)/views_work/port_slacks/$(label)_slow_model.tsv $(build)/views_work/port_slacks/$(label)_fast_model.tsv))
	env PORT_SLACK_STEP=table PORT_SLACK_COLUMNS="$(PORT_SLACK_COLUMNS)" \
	  PORT_SLACK_BUILDS="$(foreach build,$(VIEW_BUILDS),$(call view_revision,$(build))=$(VIEW_SIGNOFF_DIR)/$(notdir $(build))=$(build)/views_work/port_slacks)" \
	  PORT_SLACK_TOLERANCE=$(PORT_SLACK_TOLERANCE) tclsh scripts/port_slack_models.tcl > $(PORT_SLACK_TABLE).tmp; \
	  status=$$?; mv $(PORT_SLACK_TABLE).tmp $(PORT_SLACK_TABLE); cat $(PORT_SLACK_TABLE); exit $$status
