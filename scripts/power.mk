# PNR_RUN, SIM_RUN and FLOW_HOME come from the including Makefile, MACRO_MODELS from scripts/checks.mk
BUILD ?= build
THREADS ?= 4

# release under study (r31, r32), its final layout and its sign-off output
POWER_RELEASE ?= r31
POWER_FINAL ?= $(BUILD)/release$(patsubst r%,%,$(POWER_RELEASE))/src/build/final
POWER_SIGNOFF ?= $(BUILD)/signoff/dpc_cluster_$(POWER_RELEASE)
POWER_DIR ?= $(BUILD)/power/$(POWER_RELEASE)
POWER_SPEF ?= $(POWER_FINAL)/dpc_cluster.spef
POWER_LAYOUT = POWER_DB=$(POWER_FINAL)/dpc_cluster.odb POWER_SPEF=$(POWER_SPEF) \
	POWER_SDC=$(POWER_FINAL)/dpc_cluster.sdc THREADS=$(THREADS)

# the idle run: both clocks, resets released, no command, the same window for every release
IDLE_RUN ?= idle
IDLE_SETTLE_CYCLES ?= 64
IDLE_WINDOW_CYCLES ?= 1100
IDLE_LEAST_CYCLES := 1000
IDLE_DIR = $(POWER_DIR)/$(IDLE_RUN)

# the kit's behavioural models exist for RVT alone, so the LVT and SLVT cells
# are copies with the suffix changed; the primitives carry guards of their own
CELL_MODEL_DIR ?= $(BUILD)/power/cells
CELL_MODELS_RVT := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
CELL_MODELS := $(CELL_MODELS_RVT) $(foreach vt,L SL,$(patsubst %.v,$(CELL_MODEL_DIR)/%_$(vt).v,$(notdir $(CELL_MODELS_RVT))))

# the checks: new release against old, standard cells only
POWER_WORKLOAD_BAR ?= 0.85
POWER_IDLE_BAR ?= 0.66666
POWER_OLD_REPORT ?= $(BUILD)/signoff/dpc_cluster_r31/report.json
POWER_NEW_REPORT ?= $(BUILD)/signoff/dpc_cluster_r32/report.json
POWER_OLD_IDLE ?= $(BUILD)/power/r31/$(IDLE_RUN)/summary.txt
POWER_NEW_IDLE ?= $(BUILD)/power/r32/$(IDLE_RUN)/summary.txt
POWER_BAD_DIR ?= $(BUILD)/power/bad

# $(call power_run,DIR,ACTIVITY SETTING)
power_run = mkdir -p $(1) && \
	{ $(POWER_LAYOUT) POWER_DIR=$(1) $(2) $(PNR_RUN) scripts/power_run.tcl > $(1)/power_run.log 2>&1 || \
	    { grep "^FAIL" $(1)/power_run.log || tail -n 20 $(1)/power_run.log; echo "FAIL power run, see $(1)/power_run.log"; false; }; } && \
	grep -E "^(parasitics|activity|clock networks|power)" $(1)/power_run.log

.PHONY: power-workload power-idle power-breakdown check-power-workload check-power-workload-bad \
	check-power-idle check-power-idle-bad

# sign-off's workload activity on the final layout, with the registers' clock pins apart
power-workload:
	@echo "power: $(POWER_FINAL) with the activity of $(POWER_SIGNOFF)"
	@$(call power_run,$(POWER_DIR)/workload,POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl)

# sign-off's table of the workload by group and unit, and every register group's activity
# in the workload and the idle run
power-breakdown: power-workload power-idle
	python3 scripts/power_breakdown.py summary --run $(POWER_DIR)/workload/instances.tsv \
	    --table $(POWER_SIGNOFF)/power/instances.tsv --report $(POWER_SIGNOFF)/report.json \
	    --name workload --final $(POWER_FINAL) --out $(POWER_DIR)/workload
	python3 scripts/power_breakdown.py registers --run workload=$(POWER_DIR)/workload \
	    --run $(IDLE_RUN)=$(IDLE_DIR) --out $(POWER_DIR)/registers.tsv

$(CELL_MODEL_DIR)/%_L.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CELL_MODEL_DIR)/%_SL.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# the final netlist idle for the window after its resets, dumped at the top level
# alone; the router gives each net's activity to every pin on it
power-idle: $(CELL_MODELS)
	@[ -f $(POWER_FINAL)/dpc_cluster.v ] || { echo "FAIL no file $(POWER_FINAL)/dpc_cluster.v"; exit 1; }
	@mkdir -p $(IDLE_DIR)
	@printf '%s\n' $(abspath tests/power/idle_tb.sv $(POWER_FINAL)/dpc_cluster.v $(CELL_MODELS) $(MACRO_MODELS)) \
	    > $(IDLE_DIR)/files.f
	@echo "power: $(IDLE_RUN) run of $(POWER_FINAL)/dpc_cluster.v, $(IDLE_WINDOW_CYCLES) core_clk cycles"
	@start=$$(date +%s); \
	$(call SIM_RUN,$(IDLE_DIR)/files.f,idle_tb,1ns/1ps) +settle_cycles=$(IDLE_SETTLE_CYCLES) \
	    +window_cycles=$(IDLE_WINDOW_CYCLES) +dump=$(IDLE_DIR)/$(IDLE_RUN).vcd > $(IDLE_DIR)/sim.log 2>&1 || \
	    { tail -n 20 $(IDLE_DIR)/sim.log; echo "FAIL the $(IDLE_RUN) simulation, see $(IDLE_DIR)/sim.log"; exit 1; }; \
	echo "power: simulation in $$(( $$(date +%s) - start )) s"
	@grep "^idle:" $(IDLE_DIR)/sim.log
	@$(call power_run,$(IDLE_DIR),POWER_VCD=$(IDLE_DIR)/$(IDLE_RUN).vcd POWER_VCD_SCOPE=idle_tb/dut)
	python3 scripts/power_breakdown.py summary --run $(IDLE_DIR)/instances.tsv --name $(IDLE_RUN) \
	    --final $(POWER_FINAL) --sim-log $(IDLE_DIR)/sim.log --least-cycles $(IDLE_LEAST_CYCLES) --out $(IDLE_DIR)

# standard cells' workload power of sign-off's reports, new against old
check-power-workload:
	python3 scripts/check_power.py workload --old $(POWER_OLD_REPORT) --new $(POWER_NEW_REPORT) --bar $(POWER_WORKLOAD_BAR)

# the old report against itself must fail the bar, and a report without its
# macro power must be refused
check-power-workload-bad:
	@mkdir -p $(POWER_BAD_DIR)
	@if python3 scripts/check_power.py workload --old $(POWER_OLD_REPORT) --new $(POWER_OLD_REPORT) \
	    --bar $(POWER_WORKLOAD_BAR) > $(POWER_BAD_DIR)/workload_same.log 2>&1; then \
	    cat $(POWER_BAD_DIR)/workload_same.log; echo "check_power passed a release against itself at $(POWER_WORKLOAD_BAR)"; exit 1; fi
	@grep -q "^FAIL standard cells' workload power .* (bar $(POWER_WORKLOAD_BAR) x" $(POWER_BAD_DIR)/workload_same.log || \
	    { cat $(POWER_BAD_DIR)/workload_same.log; echo "check_power failed for another reason"; exit 1; }
	@grep "^FAIL" $(POWER_BAD_DIR)/workload_same.log
	@jq 'del(.figures.macro_power_mw)' $(POWER_OLD_REPORT) > $(POWER_BAD_DIR)/report_no_macro.json
	@if python3 scripts/check_power.py workload --old $(POWER_OLD_REPORT) --new $(POWER_BAD_DIR)/report_no_macro.json \
	    --bar 1.0 > $(POWER_BAD_DIR)/workload_no_macro.log 2>&1; then \
	    cat $(POWER_BAD_DIR)/workload_no_macro.log; echo "check_power passed a report without macro power"; exit 1; fi
	@grep -q "^FAIL .* has no figure macro_power_mw" $(POWER_BAD_DIR)/workload_no_macro.log || \
	    { cat $(POWER_BAD_DIR)/workload_no_macro.log; echo "check_power failed for another reason"; exit 1; }
	@echo "check_power refuses $(POWER_OLD_REPORT) against itself at $(POWER_WORKLOAD_BAR) and a report without macro power"

# standard cells' power of the idle run, new against old
check-power-idle:
	python3 scripts/check_power.py idle --old $(POWER_OLD_IDLE) --new $(POWER_NEW_IDLE) --bar $(POWER_IDLE_BAR)

# the old summary against itself must fail the bar, and a summary of another
# run must be refused
check-power-idle-bad:
	@mkdir -p $(POWER_BAD_DIR)
	@if python3 scripts/check_power.py idle --old $(POWER_OLD_IDLE) --new $(POWER_OLD_IDLE) \
	    --bar $(POWER_IDLE_BAR) > $(POWER_BAD_DIR)/idle_same.log 2>&1; then \
	    cat $(POWER_BAD_DIR)/idle_same.log; echo "check_power passed an idle run against itself at $(POWER_IDLE_BAR)"; exit 1; fi
	@grep -q "^FAIL standard cells' $(IDLE_RUN) run's power .* (bar $(POWER_IDLE_BAR) x" $(POWER_BAD_DIR)/idle_same.log || \
	    { cat $(POWER_BAD_DIR)/idle_same.log; echo "check_power failed for another reason"; exit 1; }
	@grep "^FAIL" $(POWER_BAD_DIR)/idle_same.log
	@sed 's/^power run $(IDLE_RUN) of/power run other of/' $(POWER_OLD_IDLE) > $(POWER_BAD_DIR)/other_run.txt
	@if python3 scripts/check_power.py idle --old $(POWER_OLD_IDLE) --new $(POWER_BAD_DIR)/other_run.txt \
	    --bar 1.0 > $(POWER_BAD_DIR)/idle_other.log 2>&1; then \
	    cat $(POWER_BAD_DIR)/idle_other.log; echo "check_power passed the summaries of two runs"; exit 1; fi
	@grep -q "^FAIL the summaries are of two runs" $(POWER_BAD_DIR)/idle_other.log || \
	    { cat $(POWER_BAD_DIR)/idle_other.log; echo "check_power failed for another reason"; exit 1; }
	@echo "check_power refuses $(POWER_OLD_IDLE) against itself at $(POWER_IDLE_BAR) and the summary of another run"

# a layout before sign-off: the bench's workload run on its netlist, its power
# read from the database and parasitics, or estimated from the placement where
# none are given; the bench, model and design description are those of
# ESTIMATE_SRC, the release's copy
ESTIMATE_SRC ?= .
ESTIMATE_DB ?= $(BUILD)/cts/dpc_cluster.odb
ESTIMATE_SPEF ?=
ESTIMATE_SDC ?= $(ESTIMATE_SRC)/constraints/func.sdc
ESTIMATE_DIR ?= $(BUILD)/power/estimate
ESTIMATE_NETLIST ?= $(ESTIMATE_DIR)/dpc_cluster.v
ESTIMATE_REPORT ?=
ESTIMATE_ALIGN_PS ?= 1
ESTIMATE_BAR ?= 0.85
ESTIMATE_OLD ?= $(BUILD)/power/estimate_r31
ESTIMATE_NEW ?= $(ESTIMATE_DIR)

estimate_query = $(shell jq -r '$(1) // empty | if type == "array" then .[] else . end' $(ESTIMATE_SRC)/design.json 2>/dev/null)
ESTIMATE_MACRO_MODELS = $(sort $(wildcard $(ESTIMATE_SRC)/tb/models/fakeram*.sv))
ESTIMATE_BENCH_FILES = $(filter-out $(ESTIMATE_MACRO_MODELS),$(addprefix $(ESTIMATE_SRC)/,$(call estimate_query,.bench.files)))
ESTIMATE_SCOPE := workload_tb/bench/dut

.PHONY: power-estimate power-estimate-compare check-power-estimate check-power-estimate-bad power-estimate-bad

# the database's own netlist, without its taps and fillers
$(ESTIMATE_DIR)/dpc_cluster.v: $(ESTIMATE_DB) scripts/db_netlist.tcl FORCE
	@mkdir -p $(ESTIMATE_DIR)
	NETLIST_DB=$(ESTIMATE_DB) NETLIST_OUT=$@ $(PNR_RUN) scripts/db_netlist.tcl > $(ESTIMATE_DIR)/netlist.log 2>&1 || \
	    { tail -n 20 $(ESTIMATE_DIR)/netlist.log; echo "FAIL no netlist of $(ESTIMATE_DB)"; exit 1; }
	@grep "^netlist:" $(ESTIMATE_DIR)/netlist.log

# the workload on the netlist, the dump cut to its window, the router run and
# the summary; power_run sets the final layout's inputs first, so the
# estimate's own take their place
power-estimate: $(CELL_MODELS) $(ESTIMATE_NETLIST)
	@[ -f $(ESTIMATE_SRC)/design.json ] || { echo "FAIL no file $(ESTIMATE_SRC)/design.json"; exit 1; }
	@mkdir -p $(ESTIMATE_DIR)
	@rm -f $(ESTIMATE_DIR)/summary.txt
	@printf '%s\n' $(addprefix +incdir+,$(abspath $(addprefix $(ESTIMATE_SRC)/,$(call estimate_query,.inc) $(call estimate_query,.bench.inc)))) \
	    $(addprefix +define+,$(call estimate_query,.defines) $(call estimate_query,.bench.defines)) \
	    $(abspath $(ESTIMATE_MACRO_MODELS) $(ESTIMATE_NETLIST) $(CELL_MODELS) $(ESTIMATE_BENCH_FILES) tests/power/workload_tb.sv) \
	    > $(ESTIMATE_DIR)/files.f
	@echo "power: workload of $(ESTIMATE_NETLIST) with the bench of $(ESTIMATE_SRC)"
	@start=$$(date +%s); \
	$(call SIM_RUN,$(ESTIMATE_DIR)/files.f,workload_tb,$(call estimate_query,.bench.timescale)) +test=workload \
	    +period_ns=$(call estimate_query,.clocks[0].period_ns) +dump=$(ESTIMATE_DIR)/run.vcd > $(ESTIMATE_DIR)/sim.log 2>&1 || \
	    { tail -n 20 $(ESTIMATE_DIR)/sim.log; echo "FAIL the workload simulation, see $(ESTIMATE_DIR)/sim.log"; exit 1; }; \
	echo "power: simulation in $$(( $$(date +%s) - start )) s"; \
	grep "^FIGURE workload" $(ESTIMATE_DIR)/sim.log; tail -n 1 $(ESTIMATE_DIR)/sim.log
	@start=$$(date +%s); \
	python3 scripts/vcd_window.py --log $(ESTIMATE_DIR)/sim.log --vcd $(ESTIMATE_DIR)/run.vcd --out $(ESTIMATE_DIR)/workload.vcd \
	    --name workload --scope $(ESTIMATE_SCOPE) --start-figure workload_start_ns --end-figure workload_end_ns \
	    --clock core_clk --clock reg_clk --align-ps $(ESTIMATE_ALIGN_PS) > $(ESTIMATE_DIR)/window.txt || \
	    { cat $(ESTIMATE_DIR)/window.txt; exit 1; }; \
	rm $(ESTIMATE_DIR)/run.vcd; \
	cat $(ESTIMATE_DIR)/window.txt; echo "power: window cut in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(call power_run,$(ESTIMATE_DIR),POWER_DB=$(ESTIMATE_DB) POWER_SPEF=$(ESTIMATE_SPEF) POWER_SDC=$(ESTIMATE_SDC) \
	    POWER_VCD=$(ESTIMATE_DIR)/workload.vcd POWER_VCD_SCOPE=$(ESTIMATE_SCOPE)); \
	echo "power: router run in $$(( $$(date +%s) - start )) s"
	python3 scripts/power_breakdown.py summary --run $(ESTIMATE_DIR)/instances.tsv --name workload --final $(ESTIMATE_DB) \
	    --sim-log $(ESTIMATE_DIR)/window.txt --run-log $(ESTIMATE_DIR)/power_run.log $(addprefix --report ,$(ESTIMATE_REPORT)) \
	    --out $(ESTIMATE_DIR)

# two estimates by group and unit, standard cells
power-estimate-compare:
	python3 scripts/power_breakdown.py compare --old $(ESTIMATE_OLD) --new $(ESTIMATE_NEW) --out $(ESTIMATE_NEW)/compare.txt

# standard cells' estimated workload power, new against old, on the same kind of parasitics
check-power-estimate:
	python3 scripts/check_power.py estimate --old $(ESTIMATE_OLD)/summary.txt --new $(ESTIMATE_NEW)/summary.txt --bar $(ESTIMATE_BAR)

# the old estimate against itself must fail the bar, and an estimate on other
# parasitics must be refused
check-power-estimate-bad:
	@mkdir -p $(POWER_BAD_DIR)
	@if python3 scripts/check_power.py estimate --old $(ESTIMATE_OLD)/summary.txt --new $(ESTIMATE_OLD)/summary.txt \
	    --bar $(ESTIMATE_BAR) > $(POWER_BAD_DIR)/estimate_same.log 2>&1; then \
	    cat $(POWER_BAD_DIR)/estimate_same.log; echo "check_power passed an estimate against itself at $(ESTIMATE_BAR)"; exit 1; fi
	@grep -q "^FAIL standard cells' estimated workload power .* (bar $(ESTIMATE_BAR) x" $(POWER_BAD_DIR)/estimate_same.log || \
	    { cat $(POWER_BAD_DIR)/estimate_same.log; echo "check_power failed for another reason"; exit 1; }
	@grep "^FAIL" $(POWER_BAD_DIR)/estimate_same.log
	@sed 's|^parasitics: .*|parasitics: $(POWER_BAD_DIR)/other.spef|' $(ESTIMATE_OLD)/summary.txt > $(POWER_BAD_DIR)/estimate_other.txt
	@grep -q "^parasitics: $(POWER_BAD_DIR)/other.spef" $(POWER_BAD_DIR)/estimate_other.txt
	@if python3 scripts/check_power.py estimate --old $(ESTIMATE_OLD)/summary.txt --new $(POWER_BAD_DIR)/estimate_other.txt \
	    --bar 1.0 > $(POWER_BAD_DIR)/estimate_other.log 2>&1; then \
	    cat $(POWER_BAD_DIR)/estimate_other.log; echo "check_power passed estimates on two kinds of parasitics"; exit 1; fi
	@grep -q "^FAIL the estimates rest on two kinds of parasitics" $(POWER_BAD_DIR)/estimate_other.log || \
	    { cat $(POWER_BAD_DIR)/estimate_other.log; echo "check_power failed for another reason"; exit 1; }
	@echo "check_power refuses $(ESTIMATE_OLD)/summary.txt against itself at $(ESTIMATE_BAR) and an estimate on other parasitics"

# the window cut must refuse a run whose bench failed and a dump that does not
# open where the bench's window does
power-estimate-bad:
	@mkdir -p $(POWER_BAD_DIR)
	@[ -f $(ESTIMATE_DIR)/sim.log ] && [ -f $(ESTIMATE_DIR)/workload.vcd ] || \
	    { echo "FAIL no run in $(ESTIMATE_DIR), make power-estimate first"; exit 1; }
	@{ grep -v "^BENCH PASS" $(ESTIMATE_DIR)/sim.log; echo "BENCH FAIL test=workload 1 errors, first: planted"; } \
	    > $(POWER_BAD_DIR)/bench_failed.log
	@sed -E 's/^FIGURE workload_start_ns .*/FIGURE workload_start_ns 1000.000/' $(ESTIMATE_DIR)/sim.log > $(POWER_BAD_DIR)/early_start.log
	@for case in bench_failed:"FAIL the bench failed" early_start:"FAIL the dump opens at .* from the window's start"; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if python3 scripts/vcd_window.py --log $(POWER_BAD_DIR)/$$name.log --vcd $(ESTIMATE_DIR)/workload.vcd \
	        --out $(POWER_BAD_DIR)/$$name.vcd --name workload --scope $(ESTIMATE_SCOPE) --start-figure workload_start_ns \
	        --end-figure workload_end_ns --clock core_clk --clock reg_clk --align-ps $(ESTIMATE_ALIGN_PS) \
	        > $(POWER_BAD_DIR)/$$name.txt 2>&1; then \
	        cat $(POWER_BAD_DIR)/$$name.txt; echo "vcd_window passed the $$name case"; exit 1; fi; \
	    grep -q "^$$reason" $(POWER_BAD_DIR)/$$name.txt || \
	        { cat $(POWER_BAD_DIR)/$$name.txt; echo "vcd_window failed the $$name case for another reason"; exit 1; }; \
	    grep "^FAIL" $(POWER_BAD_DIR)/$$name.txt; \
	done; rm -f $(POWER_BAD_DIR)/bench_failed.vcd $(POWER_BAD_DIR)/early_start.vcd
	@echo "vcd_window refuses a run whose bench failed and a dump that opens off the window"
