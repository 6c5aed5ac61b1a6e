# PNR_RUN, SIM_RUN and FLOW_HOME come from the including Makefile
BUILD ?= build
THREADS ?= 4
CHECKS_DIR ?= $(BUILD)/checks
CHECK_DESIGN ?= design.json
CHECK_MODELS := $(sort $(wildcard tb/models/*.sv))
MACRO_MODELS := $(sort $(wildcard tb/models/fakeram*.sv))
CHECK_SDC ?= constraints/func.sdc
CHECK_CLOCK_PORTS ?= core_clk reg_clk

# databases under check, which later stages move on
SKEW_DB ?= $(BUILD)/cts/dpc_cluster.odb
SKEW_SPEF ?=
SKEW_CORNERS ?= SS FF
IR_DEF ?= $(BUILD)/place/dpc_cluster.def
IR_VOLTAGES ?= $(BUILD)/ir/VDD.voltage.csv $(BUILD)/ir/VSS.voltage.csv
SLVT_DESIGN ?= $(BUILD)/place/dpc_cluster.v
SCAN_NETLIST ?= $(BUILD)/place/dpc_cluster.v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
# spare flops stand in no chain; empty where the layout has none
SCAN_SPARE_PREFIX ?=

# typical libraries, read for the cells' functions alone
CHECK_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(firstword $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))))

SCAN_RUN_ALL = python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --bench tests/scan/scan_shift_tb.sv \
	$(addprefix --model ,$(MACRO_MODELS)) $(addprefix --liberty ,$(SCAN_LIBERTY)) --threads $(THREADS)
SCAN_RUN = $(SCAN_RUN_ALL) $(addprefix --spare-prefix ,$(SCAN_SPARE_PREFIX))
XCHECK_RUN = python3 scripts/xcheck.py --design $(CHECK_DESIGN) --bench tests/xcheck/xcheck_tb.sv \
	$(addprefix --model ,$(CHECK_MODELS))

.PHONY: checks checks-bad check-skew check-skew-bad check-clock-drop check-clock-drop-bad scan-spares-bad \
	check-slvt check-slvt-bad scan-shift scan-shift-bad xcheck xcheck-bad

checks: check-skew check-clock-drop check-slvt scan-shift xcheck
checks-bad: check-skew-bad check-clock-drop-bad check-slvt-bad scan-shift-bad xcheck-bad

# clock skew and port register spread, one session a corner
check-skew:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for corner in $(SKEW_CORNERS); do \
	    CHECK_DB=$(SKEW_DB) CHECK_CORNER=$$corner CHECK_SPEF=$(SKEW_SPEF) SDC_FILE=$(CHECK_SDC) THREADS=$(THREADS) \
	        $(PNR_RUN) scripts/check_skew.tcl > $(CHECKS_DIR)/skew_$$corner.log 2>&1 || failed=1; \
	    grep -E "^(corner|sinks|latency|skew|port|FAIL)" $(CHECKS_DIR)/skew_$$corner.log || \
	        { tail -n 20 $(CHECKS_DIR)/skew_$$corner.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

# the placed database has no clock tree, so the check must refuse it
check-skew-bad:
	@mkdir -p $(CHECKS_DIR)
	@if CHECK_DB=$(BUILD)/place/dpc_cluster.odb CHECK_CORNER=SS SDC_FILE=$(CHECK_SDC) THREADS=$(THREADS) \
	    $(PNR_RUN) scripts/check_skew.tcl > $(CHECKS_DIR)/skew_bad.log 2>&1; then \
	    cat $(CHECKS_DIR)/skew_bad.log; echo "check_skew passed a database without a clock tree"; exit 1; fi
	@grep -q "^FAIL skew_ps" $(CHECKS_DIR)/skew_bad.log || \
	    { tail -n 20 $(CHECKS_DIR)/skew_bad.log; echo "check_skew failed for another reason"; exit 1; }
	@grep "^FAIL" $(CHECKS_DIR)/skew_bad.log
	@echo "check_skew refuses $(BUILD)/place/dpc_cluster.odb"

# drop at the clock buffers and gates, from the voltages of the last IR run
check-clock-drop:
	python3 scripts/check_clock_drop.py --def $(IR_DEF) $(addprefix --clock-port ,$(CHECK_CLOCK_PORTS)) $(IR_VOLTAGES)

check-clock-drop-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/check_clock_drop.py --def tests/cases/clock_drop_bad.def --clock-port core_clk \
	    tests/cases/clock_drop_bad/VDD.voltage.csv tests/cases/clock_drop_bad/VSS.voltage.csv \
	    > $(CHECKS_DIR)/clock_drop_bad.log 2>&1; then \
	    cat $(CHECKS_DIR)/clock_drop_bad.log; echo "check_clock_drop passed tests/cases/clock_drop_bad"; exit 1; fi
	@grep -q "^FAIL VDD: .* at u_gate" $(CHECKS_DIR)/clock_drop_bad.log || \
	    { cat $(CHECKS_DIR)/clock_drop_bad.log; echo "check_clock_drop failed for another reason"; exit 1; }
	@grep "^FAIL" $(CHECKS_DIR)/clock_drop_bad.log
	@echo "check_clock_drop refuses tests/cases/clock_drop_bad"

# share of SLVT cells
check-slvt:
	tclsh scripts/check_slvt.tcl $(SLVT_DESIGN)

check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)
	@if tclsh scripts/check_slvt.tcl tests/cases/slvt_over.v > $(CHECKS_DIR)/slvt_bad.log 2>&1; then \
	    cat $(CHECKS_DIR)/slvt_bad.log; echo "check_slvt passed tests/cases/slvt_over.v"; exit 1; fi
	@grep -q "^FAIL slvt_pct" $(CHECKS_DIR)/slvt_bad.log || \
	    { cat $(CHECKS_DIR)/slvt_bad.log; echo "check_slvt failed for another reason"; exit 1; }
	@grep "^FAIL" $(CHECKS_DIR)/slvt_bad.log
	@echo "check_slvt refuses tests/cases/slvt_over.v"

# scan shift through all eight chains of the stitched netlist
scan-shift: $(CHECKS_DIR)/scan/passed

$(CHECKS_DIR)/scan/passed: $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py tests/scan/scan_shift_tb.sv $(MACRO_MODELS)
	@rm -f $@
	@$(SCAN_RUN) --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan
	@touch $@

# a copy of the netlist with the first scan input tied low must fail
$(CHECKS_DIR)/scan_bad/dpc_cluster.v: $(SCAN_NETLIST)
	@mkdir -p $(dir $@)
	sed -e "0,/\.SI([^)]*)/s//.SI(1'b0)/" $< > $@
	@! cmp -s $< $@ || { echo "no scan input found to cut in $<"; rm -f $@; exit 1; }

scan-shift-bad: $(CHECKS_DIR)/scan_bad/dpc_cluster.v
	@if $(SCAN_RUN) --netlist $< --work $(CHECKS_DIR)/scan_bad > $(CHECKS_DIR)/scan_bad.log 2>&1; then \
	    cat $(CHECKS_DIR)/scan_bad.log; echo "scan_shift passed a netlist with a cut chain"; exit 1; fi
	@grep -q "bits wrong" $(CHECKS_DIR)/scan_bad.log || \
	    { cat $(CHECKS_DIR)/scan_bad.log; echo "scan_shift failed for another reason"; exit 1; }
	@grep -E "bits wrong|^FAIL" $(CHECKS_DIR)/scan_bad.log
	@echo "scan_shift refuses $<"

# the spare scan flops counted as chain flops must fail the count
scan-spares-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(SCAN_RUN_ALL) --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan_spares_bad \
	    > $(CHECKS_DIR)/scan_spares_bad.log 2>&1; then \
	    cat $(CHECKS_DIR)/scan_spares_bad.log; echo "scan_shift passed the spare flops as chain flops"; exit 1; fi
	@grep -q "^FAIL the chains hold" $(CHECKS_DIR)/scan_spares_bad.log || \
	    { cat $(CHECKS_DIR)/scan_spares_bad.log; echo "scan_shift failed for another reason"; exit 1; }
	@grep "^FAIL" $(CHECKS_DIR)/scan_spares_bad.log
	@echo "scan_shift refuses $(SCAN_NETLIST) with its spare flops counted as chain flops"

# control outputs known after both resets, in four states
xcheck:
	$(XCHECK_RUN) --work $(CHECKS_DIR)/xcheck -- $(call SIM_RUN,$(CHECKS_DIR)/xcheck/files.f,xcheck_tb)

xcheck-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(XCHECK_RUN) --work $(CHECKS_DIR)/xcheck_bad --plusarg +skip_reset \
	    -- $(call SIM_RUN,$(CHECKS_DIR)/xcheck_bad/files.f,xcheck_tb) \
	    > $(CHECKS_DIR)/xcheck_bad.log 2>&1; then \
	    cat $(CHECKS_DIR)/xcheck_bad.log; echo "xcheck passed a run without reset"; exit 1; fi
	@grep -q "xcheck: unknown" $(CHECKS_DIR)/xcheck_bad.log || \
	    { cat $(CHECKS_DIR)/xcheck_bad.log; echo "xcheck failed for another reason"; exit 1; }
	@grep -m 3 "xcheck: unknown" $(CHECKS_DIR)/xcheck_bad.log
	@echo "xcheck refuses a run without reset"
