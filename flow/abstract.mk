# What the chip sees of the block: the abstract against the last revision's, and the IR
# check's feed points where the chip's TopMetal2 straps cross the block's supply pins

.PHONY: abstract-compare abstract-compare-case power-sources power-sources-check power-sources-case

ABSTRACT_WORK ?= build/abstract

# Abstract comparison
# The files are not prerequisites, so that a missing view fails here instead of starting a
# rebuild of its revision.
ABSTRACT_REFERENCE ?= build/ffe_a1/views/ffe.lef
ABSTRACT_CANDIDATE ?= build/ffe_b0/views/ffe.lef

abstract-compare:
	python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE) $(ABSTRACT_CANDIDATE)

# The reference with one sample pin moved one track pitch along the west edge must fail with
# exit 1 and name the pin; exit 2 would be a file that could not be read.
ABSTRACT_CASE_PIN = afe_data[0]

abstract-compare-case:
	mkdir -p $(ABSTRACT_WORK)/cases
	python3 tests/cases/move_pin_lef.py --pin '$(ABSTRACT_CASE_PIN)' $(ABSTRACT_REFERENCE) $(ABSTRACT_WORK)/cases/pin_moved.lef
	@python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE) $(ABSTRACT_WORK)/cases/pin_moved.lef \
	  > $(ABSTRACT_WORK)/cases/pin_moved.log; status=$$?; cat $(ABSTRACT_WORK)/cases/pin_moved.log; \
	if [ $$status -ne 1 ] || ! grep -qF 'FAIL pin $(ABSTRACT_CASE_PIN):' $(ABSTRACT_WORK)/cases/pin_moved.log; then \
	  echo "pin_moved: not rejected for the moved pin (exit $$status)"; exit 1; \
	fi; \
	echo "pin_moved: rejected by the abstract comparison"

# Feed points of the IR check
# Every revision has the same supply pins, so one list serves each configuration. The check
# writes the list again from each routed DEF and compares it with the committed one.
POWER_SOURCES = signoff/ffe_power_sources.toml
POWER_SOURCE_DEFS ?= $(BUILD)/final.def build/ffe_a1/final.def build/ffe_b0/final.def

power-sources:
	python3 scripts/power_sources.py --def $(BUILD)/final.def --output $(POWER_SOURCES)

power-sources-check:
	mkdir -p $(ABSTRACT_WORK)
	@status=0; \
	for design in $(POWER_SOURCE_DEFS); do \
	  name=$$(echo $$design | tr / _); \
	  python3 scripts/power_sources.py --def $$design --output $(ABSTRACT_WORK)/$$name.toml || { status=1; continue; }; \
	  if diff <(grep -v '^# Generated' $(POWER_SOURCES)) <(grep -v '^# Generated' $(ABSTRACT_WORK)/$$name.toml) > /dev/null; then \
	    echo "$$design: same feed points as $(POWER_SOURCES)"; \
	  else \
	    echo "FAIL $$design: feed points differ from $(POWER_SOURCES)"; status=1; \
	  fi; \
	done; \
	exit $$status

# A chip grid of one strap a net every 2 mm leaves the straps west of the keep-out's edge
# unfed, and the generator must refuse it.
power-sources-case:
	mkdir -p $(ABSTRACT_WORK)/cases
	@if python3 scripts/power_sources.py --def $(BUILD)/final.def --pitch 2000 \
	  --output $(ABSTRACT_WORK)/cases/sparse_sources.toml > $(ABSTRACT_WORK)/cases/sparse_sources.log; then \
	  echo "sparse_sources: accepted"; exit 1; \
	fi; \
	cat $(ABSTRACT_WORK)/cases/sparse_sources.log; \
	echo "sparse_sources: rejected by the generator"
