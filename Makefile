SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

all: synth equiv

include tools/tools.mk
-include flow/layout.mk
-include flow/backend.mk
include scripts/checks.mk
include scripts/ir.mk
include scripts/ir_records.mk
include scripts/gating.mk
include scripts/power.mk
-include scripts/views.mk
include eco/eco.mk

# design
DESIGN := design.json
query = $(shell jq -r '$(1) // empty | if type == "array" then .[] else . end' $(DESIGN) 2>/dev/null)
TOP := $(call query,.top)
RTL_FILES := $(call query,.files)
RTL_INCLUDES := $(call query,.inc)
RTL_DEFINES := $(call query,.defines)
CLOCKS := $(call query,[.clocks[]?.port])
BENCH_TOP := $(call query,.bench.top)
BENCH_FILES := $(call query,.bench.files)
BENCH_INCLUDES := $(call query,.bench.inc)
BENCH_DEFINES := $(call query,.bench.defines)
BENCH_TIMESCALE := $(call query,.bench.timescale)
BENCH_HEADERS := $(sort $(foreach dir,$(BENCH_INCLUDES),$(wildcard $(dir)/*.svh)))
PERIOD_NS := $(call query,.clocks[0].period_ns)
MODELS := $(sort $(wildcard tb/models/*.sv))
LANES ?= 4

BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
LINT_DIR ?= $(BUILD)/lint
SIM_DIR ?= $(BUILD)/sim
NOW = $(shell date +%Y%m%d-%H%M%S)

# A stage depends on a file that holds the hash of its inputs' content and settings. The file is
# rewritten only when that hash changes, so new dates alone redo nothing.
# $(call content_hash,FILE,INPUTS,SETTINGS)
define content_hash
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all synth equiv lint sim sim-checkers ci signoff help FORCE
FORCE:

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: $(DESIGN) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(TOP) LANES=$(LANES) $(TOOL_VERSIONS))

$(SYNTH_DIR)/rtl.f: $(SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDES)) $(addprefix +define+,$(RTL_DEFINES)) $(RTL_FILES) > $@

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/rtl.f
	@mkdir -p $(SYNTH_DIR)/logs
	$(SYNTH_RUN) -top $(TOP) -files $< -out $(SYNTH_DIR) -param LANES=$(LANES) 2>&1 | tee $(SYNTH_DIR)/logs/synth-$(NOW).log > $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/units.txt

$(SYNTH_DIR)/libs.txt: $(SYNTH_DIR)/$(TOP).v ;

# equivalence of the last netlist with the RTL, scan held off
equiv: $(EQUIV_DIR)/equivalent

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(SYNTH_DIR)/rtl.f $(SYNTH_DIR)/libs.txt $(RTL_FILES) tools/equiv.py tools/tools.mk FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(TOP) LANES=$(LANES) $(CLOCKS) $(TOOL_VERSIONS))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha256
	@mkdir -p $(EQUIV_DIR)/logs
	$(EQUIV_RUN) --netlist $(EQUIV_NETLIST) --files $(SYNTH_DIR)/rtl.f --libs $(SYNTH_DIR)/libs.txt --work $(EQUIV_DIR) \
	    --top $(TOP) --param LANES=$(LANES) $(addprefix --clock ,$(CLOCKS)) --hold scan_en=0 --drop scan_out \
	    --hints $(SYNTH_DIR)/stages 2>&1 | tee $(EQUIV_DIR)/logs/equiv-$(NOW).log > $(EQUIV_DIR)/equiv.log
	@tail -1 $(EQUIV_DIR)/equiv.log
	@touch $@

# lint
lint: $(LINT_DIR)/clean

$(LINT_DIR)/inputs.sha256: $(DESIGN) $(RTL_FILES) $(MODELS) tools/tools.mk FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(TOP) $(TOOL_VERSIONS) $(shell verilator --version))

$(LINT_DIR)/rtl.f: $(LINT_DIR)/inputs.sha256
	printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDES)) $(addprefix +define+,$(RTL_DEFINES)) $(RTL_FILES) > $@

$(LINT_DIR)/clean: $(LINT_DIR)/rtl.f
	$(call LINT_RUN,$(TOP),$(MODELS),$<) 2>&1 | tee $(LINT_DIR)/lint.log
	verilator --lint-only --top-module $(TOP) $(MODELS) -f $< 2>&1 | tee -a $(LINT_DIR)/lint.log
	@touch $@

# bench runs of the design description, each with the first clock's period last
sim: $(SIM_DIR)/passed

$(SIM_DIR)/inputs.sha256: $(DESIGN) $(RTL_FILES) $(MODELS) $(BENCH_FILES) $(BENCH_HEADERS) tools/tools.mk FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(BENCH_TOP) $(PERIOD_NS) $(BENCH_TIMESCALE) $(TOOL_VERSIONS))

$(SIM_DIR)/bench.f: $(SIM_DIR)/inputs.sha256
	printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDES) $(BENCH_INCLUDES)) $(addprefix +define+,$(RTL_DEFINES) $(BENCH_DEFINES)) \
	    $(MODELS) $(RTL_FILES) $(BENCH_FILES) > $@

$(SIM_DIR)/passed: $(SIM_DIR)/bench.f
	@rm -f $(SIM_DIR)/*.log
	@failed=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    $(call SIM_RUN,$<,$(BENCH_TOP),$(BENCH_TIMESCALE)) $$plusargs +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then \
	        echo "pass  $$name"; \
	    else \
	        echo "FAIL  $$name (exit $$status, $(SIM_DIR)/$$name.log)"; failed=1; \
	    fi; \
	done < <(jq -r '.bench.plusargs[]' $(DESIGN)); \
	[ $$failed -eq 0 ] && [ -n "$$(ls $(SIM_DIR)/*.log 2>/dev/null)" ]
	@touch $@

# the same runs with the white-box checkers bound into the lanes and bank ports, which the
# sign-off bench may not hold since it must not reach inside the design
CHECKER_SIM_DIR ?= $(BUILD)/sim_checkers
sim-checkers:
	$(MAKE) sim SIM_DIR=$(CHECKER_SIM_DIR) MODELS="$(MODELS) tb/dpc_checkers.sv"
	@grep -h "^latency" $(CHECKER_SIM_DIR)/test=workload.log

# the small layout picture of the README, from the final stage's picture
doc/layout.png: $(BUILD)/final/dpc_cluster.png
	convert $< -resize 640x $@

# every stage to GDS, the sign-off command and the project's own checks
signoff:
	scripts/signoff.sh

# the landing checks that continuous integration runs
ci:
	scripts/ci.sh

help:
	@echo "make synth     synthesis of $(TOP) at LANES=$(LANES), netlist and reports in $(SYNTH_DIR)"
	@echo "make equiv     proves EQUIV_NETLIST (default the synthesized netlist) equal to the RTL"
	@echo "make lint      lint of the RTL"
	@echo "make sim       every bench run of $(DESIGN), logs in $(SIM_DIR)"
	@echo "make sim-checkers  the same runs with the lane and bank port checkers, logs in $(CHECKER_SIM_DIR)"
	@echo "make signoff  every stage to GDS and views, the sign-off command, and the skew, clock-drop, SLVT, scan and X checks"
	@echo "make spare-layout, spare-views, spare-check-views, spare-equiv, spare-report  release 1.2, spare cells on the 1.1 database, in build/release12"
	@echo "make r13-layout, r13-views, r13-check-views, r13-equiv, r13-report, r13-masks  release 1.3, rewired spares on the 1.2 database, in build/release13"
	@echo "make g20-layout, g20-views, g20-check-views, g20-equiv, g20-pins, g20-trial, g20-classes, g20-classes-final, g20-review-paths  release 2.0, the 1.2 GHz grade, in build/release20"
	@echo "make r14-layout, r14-views, r14-check-views, r14-equiv, r14-pins, r14-classes-final  release 1.4, the 1.1 GHz part laid out anew with the guard mended, in build/release14"
	@echo "make d30-layout, d30-views, d30-check-views, d30-equiv, d30-pins, d30-trial, d30-classes, d30-classes-final, d30-review-paths, d30-density, d30-bumps  release 3.0, the dense tile, in build/release30"
	@echo "make d31-layout, d31-views, d31-check-views, d31-equiv, d31-pins, d31-screen, d31-trial, d31-bumps, d31-congestion, d31-hold, d31-ir-maps  release 3.1, the dense tile's margins, in build/release31"
	@echo "make d32-layout, d32-views, d32-check-views, d32-equiv, d32-pins, d32-trial, d32-bumps, d32-congestion, d32-hold, d32-ir-maps  release 3.2, power recovery with inferred clock gates, in build/release32"
	@echo "make views    the hand-off views in build/views; make check-views reads them back, check-views-bad refuses bad copies"
	@echo "make ir-virus static IR of both rails at 1.25 times the power virus; ir-virus-bad, ir-maps, ir-skew, ir-place, ir-macro-bound"
	@echo "make ir-breakdown  the drop of both rails by layer from SPICE decks of the IR run; ir-share, ir-share-releases, ir-map-check, dense-ir-maps, dense-ir-map-check; each -bad refuses a bad case"
	@echo "make check-gating  enable setup and hold of every clock gate at SS and FF in both modes (check-gating-final on the final parasitics); gated-power, the workload with the gated clock nets at core_clk's rate, and its ir-virus-gated, ir-share-gated, check-clock-drop-gated; each -bad refuses a bad case"
	@echo "make power-breakdown  sign-off's workload power of POWER_FINAL by group, unit and register group, with the idle run; power-workload, power-idle"
	@echo "make check-power-workload, check-power-idle  standard cells' power of the new release against the old at a bar; each -bad refuses a bad case"
	@echo "make power-estimate  the bench's workload on ESTIMATE_NETLIST (by default written from ESTIMATE_DB) and its power on ESTIMATE_DB and ESTIMATE_SPEF (none: placement estimate) by group and unit; power-estimate-compare, check-power-estimate; each -bad refuses a bad case"
	@echo "make checks   the own checks of skew, clock-cell drop, SLVT, scan shift and reset; checks-bad refuses bad inputs"
	@echo "make eco-layout, eco-views, eco-check-views, eco-equiv, eco-report  release 1.1, the ECO on the 1.0 database, in build/release11"
	@echo "make ci       the landing checks: sign-off of the bench, the flow through placement, equivalence, early sign-off"
	@echo "make all       synth and equiv, and the layout stages that flow/layout.mk adds"
	@echo "Layout stages (flow/layout.mk): floorplan, place and the later ones."
	@echo "Settings: LANES=$(LANES) THREADS=$(THREADS) BUILD=$(BUILD)"
	@echo "A stage runs again when the content of its inputs changes, not their dates."

# release 1.2, spare cells on the 1.1 database
include eco/spares/spares.mk

# the spare-cell distance check
include scripts/spare_distance.mk

# release 1.3, a metal-only change on the spare cells of 1.2
include eco/busy_clear/busy_clear.mk

# release 2.0, the 1.2 GHz grade laid out from its own RTL in the 1.3 copy
include grade/grade.mk

# release 1.4, the 1.1 GHz part laid out anew from its mended RTL in the 1.3 copy
include guard/guard.mk

# release 3.0, the dense tile laid out from its own RTL in the 1.3 copy
include dense/dense.mk

# release 3.1, the dense tile laid out again from the 3.0 RTL with its margins, in the 3.0 copy
include dense/margins/margins.mk

# release 3.2, the dense tile laid out again from the 3.0 RTL with inferred clock gates, in the 3.1 copy
include dense/power/power.mk
