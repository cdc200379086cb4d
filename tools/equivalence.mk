# Equivalence of the layout netlist with the RTL: make target 'equivalence'

EQCHECK_EXE ?= eqcheck
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_ODB ?= $(BUILD)/final.odb
EQUIV_NETLIST ?=
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 900
# The RTL that the netlist is proved against: the A0 files, or revision A1's patched copy
EQUIV_VERILOG_FILES ?= $(VERILOG_FILES)
EQUIV_RTL_NAME ?= the RTL in $(RTL_DIR)
# Working folder, beside the netlist's database
EQUIV_WORK ?= $(dir $(EQUIV_ODB))equivalence

.PHONY: equivalence

# The netlist is written from EQUIV_ODB at each run, unless EQUIV_NETLIST names one.
# The checker refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below. The scan outputs are tied
# low in the RTL and taken off both designs, and scan_en and test_mode are held at 0.
equivalence: $(if $(EQUIV_NETLIST),,$(EQUIV_ODB))
	@mkdir -p $(EQUIV_WORK)
	@work=$$(readlink -f $(EQUIV_WORK)); \
	fail() { echo "EQCHECK FAIL: $$1"; exit 1; }; \
	rm -rf $$work/in $$work/layout.v $$work/job.yaml $$work/report.json $$work/eqcheck.log $$work/run.log; \
	mkdir -p $$work/in; \
	ls $(SLOW_LIB_FILES) tools/eqcheck_job.yaml > /dev/null || fail "an input file is missing"; \
	netlist=$(or $(EQUIV_NETLIST),$$work/layout.v); \
	if [ -z "$(EQUIV_NETLIST)" ]; then \
	  env NETLIST_ODB=$(EQUIV_ODB) NETLIST_FILE=$$netlist NETLIST_REMOVE_CELLS="$(FILL_CELLS)" \
	    $(PNR_EXE) -exit tools/write_netlist.tcl > $$work/netlist.log 2>&1 \
	    || { tail -20 $$work/netlist.log; fail "no netlist written from $(EQUIV_ODB)"; }; \
	fi; \
	[ -f $$netlist ] || fail "no netlist $$netlist"; \
	python3 scripts/remove_ports.py $$netlist $$work/in/netlist.v scan_out \
	  || fail "no copy of $$netlist without scan outputs"; \
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) -G TAPS=$(TAPS) $(addprefix --lib ,$(realpath $(SLOW_LIB_FILES))) \
	  --remove-port scan_out --findings $$work/reference_findings.txt -o $$work/in/reference.v \
	  $(EQUIV_VERILOG_FILES) > $$work/reference.log 2>&1 \
	  || { tail -20 $$work/reference.log; fail "no reference written from $(EQUIV_RTL_NAME)"; }; \
	liberty=$$(echo $(realpath $(SLOW_LIB_FILES)) | sed 's/ /, /g'); \
	sed -e "s|@TOP@|$(DESIGN_NAME)|" -e "s|@LIBERTY@|$$liberty|" \
	  -e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL)|" \
	  tools/eqcheck_job.yaml > $$work/job.yaml; \
	echo "eqcheck: $(or $(EQUIV_NETLIST),netlist of $(EQUIV_ODB)) against $(EQUIV_RTL_NAME)"; \
	start=$$(date +%s); \
	( cd $$work && timeout $$(( $(EQCHECK_WALL) + 300 )) $(EQCHECK_EXE) --config job.yaml > run.log 2>&1 ); \
	status=$$?; \
	grep -h 'Verdict' $$work/run.log | sed 's/^.*\] //'; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s, files in $$work"; \
	case $$status in \
	  0) echo "EQCHECK PASS: the netlist equals the RTL";; \
	  1) tail -30 $$work/run.log; fail "not equivalent";; \
	  2) tail -30 $$work/run.log; fail "no answer within the budget";; \
	  3) tail -30 $$work/run.log; fail "the netlist is refused";; \
	  4) tail -30 $$work/run.log; fail "the job, a library or the reference is refused";; \
	  124) fail "time-out after $$(( $(EQCHECK_WALL) + 300 )) s";; \
	  *) tail -30 $$work/run.log; fail "the checker did not run (exit $$status)";; \
	esac
