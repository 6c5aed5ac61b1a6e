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
IR_MACRO_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# each macro is raised to at least its figure before the scale; the figures
# are the specification's macro power for IR (section Budgets), every bank
# accessed every cycle
IR_MACRO_FIGURES ?= fakeram_256x64=3.0 fakeram7_256x32=1.5

# $(call ir_virus_run,DATABASE,DEF,DIR,TABLE,REPORT,MATCH[,FIGURES])
ir_virus_run = mkdir -p $(3) && \
	python3 scripts/ir_virus.py power --table $(4) --report $(5) --limits $(IR_LIMITS) --sources $(IR_SOURCES) \
	    --def $(2) --match $(6) --scale $(IR_VIRUS_SCALE) --dir $(3) \
	    $(addprefix --figure ,$(if $(7),$(7),$(IR_MACRO_FIGURES))) $(addprefix --macro-lef ,$(IR_MACRO_LEFS)) && \
	{ IR_DB=$(1) IR_DIR=$(3) THREADS=$(THREADS) $(PNR_RUN) scripts/ir_virus.tcl > $(3)/ir_virus.log 2>&1 || \
	    { grep "^FAIL" $(3)/ir_virus.log || tail -n 20 $(3)/ir_virus.log; echo "FAIL IR run, see $(3)/ir_virus.log"; false; }; } && \
	python3 scripts/ir_virus.py summary --dir $(3) --def $(2) $(addprefix --clock-port ,$(CHECK_CLOCK_PORTS)) \
	    | tee $(3)/summary.txt

# $(call refused,LOG,PATTERN,WHAT), after a command that had to fail into LOG
refused = if grep -qE "$(2)" $(1); then grep -E "^FAIL" $(1); echo "ir_virus refuses $(3)"; \
	else tail -n 20 $(1); echo "ir_virus failed on $(3) for another reason"; exit 1; fi

.PHONY: ir-virus ir-virus-bad ir-macro-bound ir-maps ir-place ir-skew

# static IR of both rails at 1.25 times the power virus, which is the workload
ir-virus:
	@echo "ir_virus: $(IR_LAYOUT).odb at $(IR_VIRUS_SCALE) x the power of $(IR_TABLE), each macro at least its figure ($(IR_MACRO_FIGURES) mW)"
	@$(call ir_virus_run,$(IR_LAYOUT).odb,$(IR_LAYOUT).def,$(IR_VIRUS_DIR),$(IR_TABLE),$(IR_REPORT),$(IR_VIRUS_MATCH))

# a copy of the layout with the M5 straps cut round the keep-out must fail on
# drop alone, and broken inputs must be refused
$(IR_BAD_DIR)/cut/dpc_cluster.odb: $(IR_LAYOUT).odb scripts/ir_cut_m5.tcl
	@mkdir -p $(dir $@)
	@CUT_IN=$< CUT_OUT=$@ CUT_MARGIN=$(IR_BAD_MARGIN) THREADS=$(THREADS) $(PNR_RUN) scripts/ir_cut_m5.tcl \
	    > $(IR_BAD_DIR)/cut.log 2>&1 || { tail -n 20 $(IR_BAD_DIR)/cut.log; rm -f $@; exit 1; }
	@grep "^cut:" $(IR_BAD_DIR)/cut.log

IR_DROP_FAULT = ^FAIL (VDD|VSS): (drop|clock cell drop)

# every figure but the first
IR_BAD_FIGURES = $(wordlist 2,$(words $(IR_MACRO_FIGURES)),$(IR_MACRO_FIGURES))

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
	@awk -F'\t' 'NR == FNR { drop[$$1]; next } !($$1 in drop)' tests/cases/ir/macro_dropped.txt $(IR_TABLE) \
	    > $(IR_BAD_DIR)/macro_dropped.tsv
	@[ $$(( $$(wc -l < $(IR_TABLE)) - $$(wc -l < $(IR_BAD_DIR)/macro_dropped.tsv) )) -eq 1 ] || \
	    { echo "FAIL tests/cases/ir/macro_dropped.txt names no row of $(IR_TABLE)"; exit 1; }
	@if ( $(call ir_virus_run,$(IR_LAYOUT).odb,$(IR_LAYOUT).def,$(IR_BAD_DIR)/macro_dropped,$(IR_BAD_DIR)/macro_dropped.tsv,$(IR_REPORT),strict) ) \
	    > $(IR_BAD_DIR)/macro_dropped.log 2>&1; then echo "ir_virus passed a power table without a macro's row"; exit 1; fi
	@$(call refused,$(IR_BAD_DIR)/macro_dropped.log,^FAIL macro .* has no row in,a power table without a macro's row)
	@if ( $(call ir_virus_run,$(IR_LAYOUT).odb,$(IR_LAYOUT).def,$(IR_BAD_DIR)/no_figure,$(IR_TABLE),$(IR_REPORT),strict,$(IR_BAD_FIGURES)) ) \
	    > $(IR_BAD_DIR)/no_figure.log 2>&1; then echo "ir_virus passed macros without a figure"; exit 1; fi
	@$(call refused,$(IR_BAD_DIR)/no_figure.log,^FAIL macro .* has no figure,a macro without a figure)
	@mkdir -p $(IR_BAD_DIR)/router_macro
	@: > $(IR_BAD_DIR)/router_macro/power.tsv
	@cp tests/cases/ir/sources.tsv $(IR_BAD_DIR)/router_macro/sources.tsv
	@if IR_DB=$(IR_LAYOUT).odb IR_DIR=$(IR_BAD_DIR)/router_macro THREADS=$(THREADS) $(PNR_RUN) scripts/ir_virus.tcl \
	    > $(IR_BAD_DIR)/router_macro.log 2>&1; then echo "the IR run passed macros at 0 mW"; exit 1; fi
	@$(call refused,$(IR_BAD_DIR)/router_macro.log,^FAIL [0-9]+ macros have no power above 0,macros at 0 mW in the router)

# the drop at the macros bounded from their pins, vias and straps, on the
# voltages of make ir-virus
ir-macro-bound:
	@python3 scripts/ir_macro_bound.py --def $(IR_LAYOUT).def $(addprefix --lef ,$(IR_MACRO_LEFS)) --run $(IR_VIRUS_DIR) \
	    | tee $(IR_VIRUS_DIR)/macro_bound.txt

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
