# PNR_RUN comes from the including Makefile, CHECK_SDC from scripts/checks.mk

.PHONY: check-gating check-gating-final check-gating-bad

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
