# Hand-off views of each revision, included by the Makefile
# Each build folder in VIEW_BUILDS gets its views from its own final database, in its views/
# folder. Revision A0 is built in $(BUILD) and A1 in build/ffe_a1, so 'make views
# VIEW_BUILDS=build/ffe' writes those of A0 alone.

.PHONY: views views-check-cases

VIEW_BUILDS ?= $(BUILD) build/ffe_a1
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift capture
VIEW_FILES = ffe.gds ffe.lef ffe.v ffe_pg.v $(VIEW_CORNERS:%=ffe_%.lib) $(VIEW_CORNERS:%=ffe_%.spef) $(VIEW_MODES:%=ffe_%.sdc)

views: $(foreach build,$(VIEW_BUILDS),$(addprefix $(build)/views/,$(VIEW_FILES)))

# Libraries and extraction rules by corner
# The platform's extraction rules hold one model, which every corner takes.
VIEW_LIB_FILES_slow = $(SLOW_LIB_FILES)
VIEW_LIB_FILES_typ = $(TYP_LIB_FILES)
VIEW_LIB_FILES_fast = $(FAST_LIB_FILES)
VIEW_RCX_RULES_slow = $(RCX_RULES)
VIEW_RCX_RULES_typ = $(RCX_RULES)
VIEW_RCX_RULES_fast = $(RCX_RULES)

# One session of flow/views.tcl on build folder $(1): step $(2), log name $(3), more variables $(4)
define run_view
	mkdir -p $(1)/views $(1)/views_work $(1)/logs
	env RESULTS_DIR=$(1) VIEWS_DIR=$(1)/views VIEWS_WORK_DIR=$(1)/views_work THREADS=$(THREADS) VIEW_STEP=$(2) $(4) \
	  $(PNR_EXE) -exit flow/views.tcl > $(1)/logs/views_$(3).log 2>&1 || { tail -30 $(1)/logs/views_$(3).log; exit 1; }
endef

# Every file named must exist and hold something
define check_outputs
	@for file in $(1); do \
	  if [ -s $$file ]; then echo "$$file: $$(stat -c %s $$file) bytes"; else echo "$$file: missing or empty"; exit 1; fi; \
	done
endef

# The constraints of a mode in a build folder: constraints/ffe_MODE.sdc, or a revision's own
# (VIEW_MODE_SDC_FOLDER_MODE; revision C0's functional mode runs its core clock at 180 MHz)
view_mode_sdc = $(or $(VIEW_MODE_SDC_$(1)_$(2)),constraints/ffe_$(2).sdc)
VIEW_MODE_SDC_build/ffe_c0_func = constraints/ffe_c0_func.sdc

# The view rule of one mode's constraints: build folder, mode, constraints
define view_sdc_rule
$(1)/views/ffe_$(2).sdc: $(3) $(SDC_SHARED) $(1)/final.odb $(1)/views/ffe_slow.spef $(1)/views/ffe_fast.spef flow/views.tcl
	$$(call run_view,$(1),sdc,sdc_$(2),VIEW_MODE=$(2) VIEW_MODE_SDC=$(3))
	$$(call check_outputs,$$@)
	! grep -q '^set_driving_cell -library' $$@
endef

# Rules of one build folder
define view_rules
$(1)/views/ffe.gds: $(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@
	$$(call check_outputs,$$@)

$(1)/views/ffe.lef $(1)/views/ffe.v $(1)/views/ffe_pg.v &: $(1)/final.odb flow/views.tcl flow/settings.tcl scripts/check_views.tcl
	$$(call run_view,$(1),abstract,abstract)
	$$(call check_outputs,$(1)/views/ffe.lef $(1)/views/ffe.v $(1)/views/ffe_pg.v)
	tclsh scripts/check_views.tcl $(1)/views/ffe.v $(1)/views/ffe.lef

$(VIEW_CORNERS:%=$(1)/views/ffe_%.spef): $(1)/views/ffe_%.spef: $(1)/final.odb flow/views.tcl
	$$(call run_view,$(1),spef,spef_$$*,VIEW_CORNER=$$* VIEW_RCX_RULES=$$(VIEW_RCX_RULES_$$*))
	$$(call check_outputs,$$@)

$(foreach mode,$(VIEW_MODES),$(call view_sdc_rule,$(1),$(mode),$(call view_mode_sdc,$(1),$(mode))))

# The timing models read the func mode's constraints without the driving cells.
$(1)/views_work/liberty_func.sdc: $(1)/views/ffe_func.sdc
	mkdir -p $$(@D)
	grep -v '^set_driving_cell ' $$< > $$@
	! grep -q set_driving_cell $$@
	$$(call check_outputs,$$@)

$(VIEW_CORNERS:%=$(1)/views/ffe_%.lib): $(1)/views/ffe_%.lib: $(1)/final.odb $(1)/views/ffe_%.spef \
  $(1)/views_work/liberty_func.sdc $(1)/views/ffe.v flow/views.tcl scripts/check_views.tcl
	$$(call run_view,$(1),liberty,liberty_$$*,VIEW_CORNER=$$* VIEW_LIB_FILES="$$(VIEW_LIB_FILES_$$*)" VIEW_SDC=$(1)/views_work/liberty_func.sdc)
	$$(call check_outputs,$$@)
	tclsh scripts/check_views.tcl $(1)/views/ffe.v $$@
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
