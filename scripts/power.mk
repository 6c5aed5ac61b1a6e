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
	grep -E "^(activity|clock networks|power)" $(1)/power_run.log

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
