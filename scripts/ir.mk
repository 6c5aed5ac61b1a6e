# PNR_RUN and FLOW_HOME come from the including Makefile, CHECK_CLOCK_PORTS from scripts/checks.mk
BUILD ?= build
THREADS ?= 4
CONVERT ?= convert

# layout under study and sign-off's figures of the workload
IR_LAYOUT ?= $(BUILD)/final/dpc_cluster
IR_SIGNOFF ?= $(BUILD)/signoff/dpc_cluster
IR_TABLE ?= $(IR_SIGNOFF)/power/instances.tsv
IR_REPORT ?= $(IR_SIGNOFF)/report.json
IR_LIMITS ?= signoff/dpc_cluster.limits.toml
IR_SOURCES ?= signoff/bump_sources.toml
IR_VIRUS_SCALE ?= 1.25
IR_VIRUS_MATCH ?= strict
IR_VIRUS_DIR ?= $(BUILD)/ir_virus
IR_BAD_DIR ?= $(BUILD)/ir_virus_bad
IR_BAD_MARGIN ?= 8
IR_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# $(call ir_virus_run,DATABASE,DEF,DIR,TABLE,REPORT,MATCH)
ir_virus_run = mkdir -p $(3) && \
	python3 scripts/ir_virus.py power --table $(4) --report $(5) --limits $(IR_LIMITS) --sources $(IR_SOURCES) \
	    --def $(2) --match $(6) --scale $(IR_VIRUS_SCALE) --dir $(3) && \
	{ IR_DB=$(1) IR_DIR=$(3) THREADS=$(THREADS) $(PNR_RUN) scripts/ir_virus.tcl > $(3)/ir_virus.log 2>&1 || \
	    { grep "^FAIL" $(3)/ir_virus.log || tail -n 20 $(3)/ir_virus.log; echo "FAIL IR run, see $(3)/ir_virus.log"; false; }; } && \
	python3 scripts/ir_virus.py summary --dir $(3) --def $(2) $(addprefix --clock-port ,$(CHECK_CLOCK_PORTS)) \
	    | tee $(3)/summary.txt

# $(call refused,LOG,PATTERN,WHAT), after a command that had to fail into LOG
refused = if grep -qE "$(2)" $(1); then grep -E "^FAIL" $(1); echo "ir_virus refuses $(3)"; \
	else tail -n 20 $(1); echo "ir_virus failed on $(3) for another reason"; exit 1; fi

.PHONY: ir-virus ir-virus-bad ir-maps ir-place ir-skew

# static IR of both rails at 1.25 times the workload power
ir-virus:
	@echo "ir_virus: $(IR_LAYOUT).odb at $(IR_VIRUS_SCALE) x the power of $(IR_TABLE)"
	@$(call ir_virus_run,$(IR_LAYOUT).odb,$(IR_LAYOUT).def,$(IR_VIRUS_DIR),$(IR_TABLE),$(IR_REPORT),$(IR_VIRUS_MATCH))

# a copy of the layout with the M5 straps cut round the keep-out must fail on
# drop alone, and broken inputs must be refused
$(IR_BAD_DIR)/cut/dpc_cluster.odb: $(IR_LAYOUT).odb scripts/ir_cut_m5.tcl
	@mkdir -p $(dir $@)
	@CUT_IN=$< CUT_OUT=$@ CUT_MARGIN=$(IR_BAD_MARGIN) THREADS=$(THREADS) $(PNR_RUN) scripts/ir_cut_m5.tcl \
	    > $(IR_BAD_DIR)/cut.log 2>&1 || { tail -n 20 $(IR_BAD_DIR)/cut.log; rm -f $@; exit 1; }
	@grep "^cut:" $(IR_BAD_DIR)/cut.log

IR_DROP_FAULT = ^FAIL (VDD|VSS): (drop|clock cell drop)

ir-virus-bad: $(IR_BAD_DIR)/cut/dpc_cluster.odb
	@if ( $(call ir_virus_run,$<,$(IR_LAYOUT).def,$(IR_BAD_DIR)/cut,$(IR_TABLE),$(IR_REPORT),strict) ) \
	    > $(IR_BAD_DIR)/cut_run.log 2>&1; then \
	    cat $(IR_BAD_DIR)/cut_run.log; echo "ir_virus passed M5 straps cut round the keep-out"; exit 1; fi
	@grep -qE "$(IR_DROP_FAULT)" $(IR_BAD_DIR)/cut_run.log && \
	    ! grep -E "^FAIL" $(IR_BAD_DIR)/cut_run.log | grep -qvE "$(IR_DROP_FAULT)" || \
	    { tail -n 30 $(IR_BAD_DIR)/cut_run.log; echo "ir_virus failed on the cut straps for another reason"; exit 1; }
	@grep -E "^(ir_virus: power|FAIL)" $(IR_BAD_DIR)/cut_run.log
	@echo "ir_virus refuses M5 straps cut within $(IR_BAD_MARGIN) um of the keep-out"
	@if ( $(call ir_virus_run,$(IR_LAYOUT).odb,$(IR_LAYOUT).def,$(IR_BAD_DIR)/unparsed,tests/cases/ir/instances_unparsed.tsv,$(IR_REPORT),strict) ) \
	    > $(IR_BAD_DIR)/unparsed.log 2>&1; then echo "ir_virus passed an unparsed power table"; exit 1; fi
	@$(call refused,$(IR_BAD_DIR)/unparsed.log,^FAIL .*unparsed number,an unparsed power table)
	@if ( $(call ir_virus_run,$(IR_LAYOUT).odb,$(IR_LAYOUT).def,$(IR_BAD_DIR)/no_power,$(IR_TABLE),tests/cases/ir/report_no_power.json,strict) ) \
	    > $(IR_BAD_DIR)/no_power.log 2>&1; then echo "ir_virus passed a report without power"; exit 1; fi
	@$(call refused,$(IR_BAD_DIR)/no_power.log,^FAIL .*has no figure power_mw,a report without power)
	@if ( $(call ir_virus_run,$(IR_LAYOUT).odb,$(IR_LAYOUT).def,$(IR_BAD_DIR)/no_table,$(IR_BAD_DIR)/no_table.tsv,$(IR_REPORT),strict) ) \
	    > $(IR_BAD_DIR)/no_table.log 2>&1; then echo "ir_virus passed without a power table"; exit 1; fi
	@$(call refused,$(IR_BAD_DIR)/no_table.log,^FAIL no file,a missing power table)
	@cat $(IR_TABLE) tests/cases/ir/unknown_instance.tsv > $(IR_BAD_DIR)/unknown_instance.tsv
	@if ( $(call ir_virus_run,$(IR_LAYOUT).odb,$(IR_LAYOUT).def,$(IR_BAD_DIR)/unknown,$(IR_BAD_DIR)/unknown_instance.tsv,$(IR_REPORT),strict) ) \
	    > $(IR_BAD_DIR)/unknown.log 2>&1; then echo "ir_virus passed a power table row of no instance"; exit 1; fi
	@$(call refused,$(IR_BAD_DIR)/unknown.log,^FAIL 1 rows of .* name no instance,a power table row of no instance)
	@mkdir -p $(IR_BAD_DIR)/router
	@cp tests/cases/ir/power_unknown.tsv $(IR_BAD_DIR)/router/power.tsv
	@cp tests/cases/ir/sources.tsv $(IR_BAD_DIR)/router/sources.tsv
	@if IR_DB=$(IR_LAYOUT).odb IR_DIR=$(IR_BAD_DIR)/router THREADS=$(THREADS) $(PNR_RUN) scripts/ir_virus.tcl \
	    > $(IR_BAD_DIR)/router.log 2>&1; then echo "the IR run passed a power list of no instance"; exit 1; fi
	@$(call refused,$(IR_BAD_DIR)/router.log,^FAIL 1 instances of the power list are not in,a power list naming no instance in the router)

# maps of both rails from the voltages of make ir-virus
IR_MAP = python3 scripts/ir_map.py --def $(IR_LAYOUT).def $(addprefix --lef ,$(IR_MACRO_LEFS)) --convert $(CONVERT)
IR_MAP_TITLE = static IR drop at $(IR_VIRUS_SCALE) times the workload power (make ir-virus)

ir-maps: doc/ir_vdd.png doc/ir_vss.png doc/ir_small.png

doc/ir_vdd.png: $(IR_VIRUS_DIR)/VDD.voltage.csv scripts/ir_map.py
	$(IR_MAP) --pixel 0.25 --title "VDD, $(IR_MAP_TITLE)" --out $@ VDD=$<

doc/ir_vss.png: $(IR_VIRUS_DIR)/VSS.voltage.csv scripts/ir_map.py
	$(IR_MAP) --pixel 0.25 --title "VSS, $(IR_MAP_TITLE)" --out $@ VSS=$<

doc/ir_small.png: $(IR_VIRUS_DIR)/VDD.voltage.csv $(IR_VIRUS_DIR)/VSS.voltage.csv scripts/ir_map.py
	$(IR_MAP) --width 500 --title "IR drop at $(IR_VIRUS_SCALE) x workload power" --out $@ \
	    VDD=$(IR_VIRUS_DIR)/VDD.voltage.csv VSS=$(IR_VIRUS_DIR)/VSS.voltage.csv

$(IR_VIRUS_DIR)/%.voltage.csv:
	@echo "FAIL no $@: run make ir-virus first"; exit 1

# the placement stage's vectorless estimate (flow/ir.tcl) of any placed database
IR_PLACE_DB ?= $(BUILD)/place/dpc_cluster.odb
IR_PLACE_DIR ?= $(BUILD)/ir_place

ir-place:
	@mkdir -p $(IR_PLACE_DIR)/place
	@ln -sfn $(abspath $(IR_PLACE_DB)) $(IR_PLACE_DIR)/place/dpc_cluster.odb
	@BUILD_DIR=$(IR_PLACE_DIR) THREADS=$(THREADS) $(PNR_RUN) flow/ir.tcl > $(IR_PLACE_DIR)/ir.log 2>&1 || \
	    { tail -n 20 $(IR_PLACE_DIR)/ir.log; echo "FAIL placement IR run, see $(IR_PLACE_DIR)/ir.log"; exit 1; }
	@cat $(IR_PLACE_DIR)/ir/drop.txt

# skew, setup and hold with each clock cell slowed for its own drop in the
# voltages of make ir-virus; an estimate, which judges nothing
IR_SKEW_DIR ?= $(BUILD)/ir_skew
IR_SKEW_CORNERS ?= SS FF

ir-skew:
	@mkdir -p $(IR_SKEW_DIR)
	@python3 scripts/ir_skew.py --voltages $(IR_VIRUS_DIR) --def $(IR_LAYOUT).def $(addprefix --clock-port ,$(CHECK_CLOCK_PORTS)) \
	    --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(IR_SKEW_DIR)/derates.tsv | tee $(IR_SKEW_DIR)/derates.log
	@failed=0; \
	for corner in $(IR_SKEW_CORNERS); do \
	    IR_SKEW_DB=$(IR_LAYOUT).odb IR_SKEW_SPEF=$(IR_LAYOUT).spef IR_SKEW_CORNER=$$corner \
	        IR_SKEW_DERATES=$(IR_SKEW_DIR)/derates.tsv SDC_FILE=$(CHECK_SDC) THREADS=$(THREADS) \
	        $(PNR_RUN) scripts/ir_skew.tcl > $(IR_SKEW_DIR)/$$corner.log 2>&1 || failed=1; \
	    grep -E "^($$corner|FAIL)" $(IR_SKEW_DIR)/$$corner.log || { tail -n 20 $(IR_SKEW_DIR)/$$corner.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]
