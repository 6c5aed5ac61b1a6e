# PNR_RUN comes from the including Makefile, CHECK_SDC and CHECK_CLOCK_PORTS from
# scripts/checks.mk, IR_LAYOUT, IR_SIGNOFF and ir_virus_run from scripts/ir.mk

.PHONY: check-gating check-gating-final check-gating-bad gated-power gated-power-bad ir-virus-gated ir-share-gated \
	check-clock-drop-gated

# enable setup and hold of every clock gate, one session a corner and mode
GATING_DB ?= $(BUILD)/cts/dpc_cluster.odb
GATING_SPEF ?=
GATING_NAME ?= $(notdir $(patsubst %/,%,$(dir $(GATING_DB))))
GATING_FINAL ?= $(BUILD)/final/dpc_cluster
GATING_CORNERS ?= SS FF
GATING_MODES ?= func shift
GATING_BAR ?= 0
GATING_SHIFT_SDC ?= constraints/shift.sdc
GATING_DIR ?= $(BUILD)/gating

# $(call gating_run,DATABASE,SPEF,NAME,SDC OF FUNCTION MODE,CORNERS,MODES) into GATING_DIR/NAME_CORNER_MODE.log
gating_run = mkdir -p $(GATING_DIR) && failed=0; \
	for corner in $(5); do for mode in $(6); do \
	    log=$(GATING_DIR)/$(3)_$${corner}_$$mode.log; \
	    sdc=$(4); [ $$mode = shift ] && sdc=$(GATING_SHIFT_SDC); \
	    GATING_DB=$(1) GATING_SPEF=$(2) GATING_CORNER=$$corner GATING_MODE=$$mode GATING_SDC=$$sdc \
	        GATING_BAR=$(GATING_BAR) THREADS=$(THREADS) $(PNR_RUN) scripts/check_gating.tcl > $$log 2>&1 || failed=1; \
	    grep -q "^corner " $$log || { tail -n 20 $$log; failed=1; continue; }; \
	    sed -n '/^corner /,$$p' $$log | grep -vE '^\[(INFO|WARNING)'; \
	done; done; [ $$failed -eq 0 ]

check-gating:
	@$(call gating_run,$(GATING_DB),$(GATING_SPEF),$(GATING_NAME),$(CHECK_SDC),$(GATING_CORNERS),$(GATING_MODES))

check-gating-final:
	@$(call gating_run,$(GATING_FINAL).odb,$(GATING_FINAL).spef,final,$(CHECK_SDC),$(GATING_CORNERS),$(GATING_MODES))

# The same database with one gate's clock pin given a fixed latency must fail
# on that gate's enable hold alone. With propagated clocks the latency stands in
# place of the tree's arrival at that pin, so it is set well past the arrival
# of the enable. A false path to the same gate's enable must fail as untimed.
GATING_BAD_GATE ?= g_lane[0].u_lane/u_clock_gate/u_icg
GATING_BAD_LATENCY ?= 800
GATING_BAD_CORNER ?= SS
GATING_BAD_DIR ?= $(GATING_DIR)/bad

check-gating-bad:
	@mkdir -p $(GATING_BAD_DIR)
	@{ cat $(CHECK_SDC); echo 'set_clock_latency $(GATING_BAD_LATENCY) [get_pins {$(GATING_BAD_GATE)/CLK}]'; } \
	    > $(GATING_BAD_DIR)/late_clock.sdc
	@if ( $(call gating_run,$(GATING_DB),$(GATING_SPEF),late_clock,$(GATING_BAD_DIR)/late_clock.sdc,$(GATING_BAD_CORNER),func) ) \
	    > $(GATING_BAD_DIR)/late_clock.log 2>&1; then \
	    cat $(GATING_BAD_DIR)/late_clock.log; echo "check_gating passed a clock $(GATING_BAD_LATENCY) ps late at one gate"; exit 1; fi
	@grep -qF "FAIL $(GATING_BAD_GATE): ENA hold slack" $(GATING_BAD_DIR)/late_clock.log && \
	    [ $$(grep -c "^FAIL" $(GATING_BAD_DIR)/late_clock.log) -eq 1 ] || \
	    { tail -n 30 $(GATING_BAD_DIR)/late_clock.log; echo "check_gating failed the late clock for another reason"; exit 1; }
	@grep -E "^(FAIL|worst_hold_ps)" $(GATING_BAD_DIR)/late_clock.log
	@echo "check_gating refuses $(GATING_BAD_GATE) with its clock pin at $(GATING_BAD_LATENCY) ps"
	@{ cat $(CHECK_SDC); echo 'set_false_path -to [get_pins {$(GATING_BAD_GATE)/ENA}]'; } > $(GATING_BAD_DIR)/untimed.sdc
	@if ( $(call gating_run,$(GATING_DB),$(GATING_SPEF),untimed,$(GATING_BAD_DIR)/untimed.sdc,$(GATING_BAD_CORNER),func) ) \
	    > $(GATING_BAD_DIR)/untimed.log 2>&1; then \
	    cat $(GATING_BAD_DIR)/untimed.log; echo "check_gating passed a gate whose enable is not timed"; exit 1; fi
	@grep -qF "FAIL $(GATING_BAD_GATE) has no ENA setup check timed" $(GATING_BAD_DIR)/untimed.log && \
	    grep -qF "FAIL $(GATING_BAD_GATE) has no ENA hold check timed" $(GATING_BAD_DIR)/untimed.log && \
	    [ $$(grep -c "^FAIL" $(GATING_BAD_DIR)/untimed.log) -eq 2 ] || \
	    { tail -n 30 $(GATING_BAD_DIR)/untimed.log; echo "check_gating failed the untimed enable for another reason"; exit 1; }
	@grep "^FAIL" $(GATING_BAD_DIR)/untimed.log
	@echo "check_gating refuses $(GATING_BAD_GATE) with its enable not timed"

# the workload's power with every gated clock net at the root clock's rate, on
# sign-off's netlist and TT parasitics, against sign-off's own table
GATED_LAYOUT ?= $(IR_LAYOUT)
GATED_SIGNOFF ?= $(IR_SIGNOFF)
GATED_SPEF ?= $(GATED_SIGNOFF)/parasitics/TT.spef
GATED_ACTIVITY ?= $(GATED_SIGNOFF)/activity/activity.tcl
GATED_CLOCK ?= core_clk
GATED_TOLERANCE ?= 1.0
GATED_DIR ?= $(BUILD)/gated_power
GATED_IR_DIR ?= $(BUILD)/ir_virus_gated
GATED_IR_NAME ?= gated

# $(call gated_power_run,DIR,SPEF,CLOCK) into DIR/power.log
gated_power_run = mkdir -p $(1) && \
	GATED_DB=$(GATED_LAYOUT).odb GATED_SPEF=$(2) GATED_ACTIVITY=$(GATED_ACTIVITY) GATED_DIR=$(1) GATED_CLOCK=$(3) \
	    SDC_FILE=$(CHECK_SDC) THREADS=$(THREADS) $(PNR_RUN) scripts/gated_power.tcl > $(1)/power.log 2>&1 || \
	    { grep "^FAIL" $(1)/power.log || tail -n 20 $(1)/power.log; echo "FAIL power run, see $(1)/power.log"; false; }

# $(call gated_compare,DIR,GATED TABLE,REPORT TO WRITE)
gated_compare = python3 scripts/gated_power.py --signoff-table $(GATED_SIGNOFF)/power/instances.tsv \
	--report $(GATED_SIGNOFF)/report.json --plain $(1)/plain.tsv --gated $(2) --raised $(1)/raised.tsv \
	--def $(GATED_LAYOUT).def $(addprefix --clock-port ,$(CHECK_CLOCK_PORTS)) --tolerance $(GATED_TOLERANCE) \
	--out $(3) --ir-table $(dir $(3))ir_instances.tsv

gated-power:
	@$(call gated_power_run,$(GATED_DIR),$(GATED_SPEF),$(GATED_CLOCK))
	@grep -E "^(activity|plain|raised|gated):" $(GATED_DIR)/power.log
	@$(call gated_compare,$(GATED_DIR),$(GATED_DIR)/instances.tsv,$(GATED_DIR)/report.json) | tee $(GATED_DIR)/compare.txt

# the IR run, its macro bound, share and clock-cell drop on the gated table, the macros at their figures
ir-virus-gated:
	@for file in ir_instances.tsv report.json; do [ -f $(GATED_DIR)/$$file ] || \
	    { echo "FAIL no $(GATED_DIR)/$$file: run make gated-power first"; exit 1; }; done
	@$(MAKE) --no-print-directory ir-virus IR_TABLE=$(GATED_DIR)/ir_instances.tsv IR_REPORT=$(GATED_DIR)/report.json \
	    IR_VIRUS_DIR=$(GATED_IR_DIR)
	@$(MAKE) --no-print-directory ir-macro-bound IR_VIRUS_DIR=$(GATED_IR_DIR)

ir-share-gated:
	@$(MAKE) --no-print-directory ir-share IR_VIRUS_DIR=$(GATED_IR_DIR) IR_SHARE_NAME=$(GATED_IR_NAME)

check-clock-drop-gated:
	@$(MAKE) --no-print-directory check-clock-drop IR_DEF=$(GATED_LAYOUT).def \
	    IR_VOLTAGES="$(GATED_IR_DIR)/VDD.voltage.csv $(GATED_IR_DIR)/VSS.voltage.csv"

# a clock that feeds no gate must be refused; so must the plain table given as
# the gated one, and a plain run on the layout's own parasitics, whose switching
# power is not sign-off's
GATED_BAD_DIR ?= $(GATED_DIR)/bad
GATED_BAD_CLOCK ?= reg_clk

gated-power-bad:
	@for file in plain.tsv raised.tsv; do [ -f $(GATED_DIR)/$$file ] || \
	    { echo "FAIL no $(GATED_DIR)/$$file: run make gated-power first"; exit 1; }; done
	@mkdir -p $(GATED_BAD_DIR)
	@if ( $(call gated_power_run,$(GATED_BAD_DIR)/clock,$(GATED_SPEF),$(GATED_BAD_CLOCK)) ) \
	    > $(GATED_BAD_DIR)/clock.log 2>&1; then echo "gated_power passed $(GATED_BAD_CLOCK), which feeds no gate"; exit 1; fi
	@grep -qE "^FAIL no clock gate of .* is clocked by $(GATED_BAD_CLOCK)" $(GATED_BAD_DIR)/clock.log || \
	    { tail -n 20 $(GATED_BAD_DIR)/clock.log; echo "gated_power failed $(GATED_BAD_CLOCK) for another reason"; exit 1; }
	@grep "^FAIL no" $(GATED_BAD_DIR)/clock.log
	@echo "gated_power refuses $(GATED_BAD_CLOCK), which feeds no clock gate"
	@if $(call gated_compare,$(GATED_DIR),$(GATED_DIR)/plain.tsv,$(GATED_BAD_DIR)/plain/report.json) \
	    > $(GATED_BAD_DIR)/plain.log 2>&1; then echo "gated_power passed the plain table as the gated one"; exit 1; fi
	@grep -qE "^FAIL the cells on the [0-9]+ raised nets gain 0.000000 mW, nothing was raised" $(GATED_BAD_DIR)/plain.log && \
	    [ $$(grep -c "^FAIL" $(GATED_BAD_DIR)/plain.log) -eq 1 ] || \
	    { cat $(GATED_BAD_DIR)/plain.log; echo "gated_power failed the plain table for another reason"; exit 1; }
	@grep "^FAIL" $(GATED_BAD_DIR)/plain.log
	@echo "gated_power refuses the plain table given as the gated one"
	@if ( $(call gated_power_run,$(GATED_BAD_DIR)/layout_spef,$(GATED_LAYOUT).spef,$(GATED_CLOCK)) && \
	    $(call gated_compare,$(GATED_BAD_DIR)/layout_spef,$(GATED_BAD_DIR)/layout_spef/instances.tsv,$(GATED_BAD_DIR)/layout_spef/report.json) ) \
	    > $(GATED_BAD_DIR)/layout_spef.log 2>&1; then \
	    echo "gated_power passed a plain run on $(GATED_LAYOUT).spef"; exit 1; fi
	@grep -qE "^FAIL the plain run's switching power differs from sign-off's table by" $(GATED_BAD_DIR)/layout_spef.log && \
	    [ $$(grep -c "^FAIL" $(GATED_BAD_DIR)/layout_spef.log) -eq 1 ] || \
	    { tail -n 20 $(GATED_BAD_DIR)/layout_spef.log; echo "gated_power failed the layout's parasitics for another reason"; exit 1; }
	@grep -E "^(gated_power: the plain run|FAIL)" $(GATED_BAD_DIR)/layout_spef.log
	@echo "gated_power refuses a plain run on $(GATED_LAYOUT).spef"
