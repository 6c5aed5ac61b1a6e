# content_hash comes from the including Makefile, LAYOUT_ENV and layout_stage from
# flow/layout.mk, and CTS_ARGS, the tree builder's own options, from the tool settings
CTS_ARGS ?=
LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
export CTS_ARGS
export SHIFT_SDC_FILE := $(LAYOUT_SHIFT_SDC)
KLAYOUT ?= klayout
VIEW_CORNERS ?= SS TT FF
BACKEND_COMMON = flow/corners.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) flow/backend.mk

.PHONY: cts route eco final gds views

cts: $(BUILD)/cts/dpc_cluster.odb
route: $(BUILD)/route/dpc_cluster.odb
eco: $(BUILD)/eco/dpc_cluster.odb
final: $(BUILD)/final/dpc_cluster.odb $(BUILD)/final/dpc_cluster.png
gds: $(BUILD)/gds/dpc_cluster.gds

# clock tree and timing repair
$(BUILD)/cts/inputs.sha256: flow/cts.tcl $(BACKEND_COMMON) $(BUILD)/place/dpc_cluster.odb FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(THREADS) $(CTS_ARGS) $(TOOL_VERSIONS))

$(BUILD)/cts/dpc_cluster.odb: $(BUILD)/cts/inputs.sha256
	$(call layout_stage,cts)
	@grep -E "^(reg_clk|before repair|after repair)" $(BUILD)/cts/cts.log
	@cat $(BUILD)/cts/clock_tree.txt | grep -v "^macro"

# global route, repair and detailed route
$(BUILD)/route/inputs.sha256: flow/route.tcl $(BACKEND_COMMON) $(BUILD)/cts/dpc_cluster.odb FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(THREADS) $(TOOL_VERSIONS))

$(BUILD)/route/dpc_cluster.odb: $(BUILD)/route/inputs.sha256
	$(call layout_stage,route)
	@grep -E "^(channel|global route|detailed route|routed)" $(BUILD)/route/route.log

# last timing repair on the routed database
$(BUILD)/eco/inputs.sha256: flow/eco.tcl $(BACKEND_COMMON) $(BUILD)/route/dpc_cluster.odb FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(THREADS) $(TOOL_VERSIONS))

$(BUILD)/eco/dpc_cluster.odb: $(BUILD)/eco/inputs.sha256
	$(call layout_stage,eco)
	@grep -E "^(eco|routed)" $(BUILD)/eco/eco.log

# fill, final checks and the netlist, SPEF and constraints of the hand-off
$(BUILD)/final/inputs.sha256: flow/final.tcl $(BACKEND_COMMON) $(BUILD)/eco/dpc_cluster.odb FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(THREADS) $(TOOL_VERSIONS))

$(BUILD)/final/dpc_cluster.odb: $(BUILD)/final/inputs.sha256
	$(call layout_stage,final)
	@grep -E "^(final|fill)" $(BUILD)/final/final.log

$(BUILD)/final/dpc_cluster.png: flow/picture.tcl $(BUILD)/final/dpc_cluster.odb
	@PICTURE_DEF=$(BUILD)/final/dpc_cluster.def PICTURE_PNG=$@ $(PICTURE_ENV) \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1 || \
	    { tail -n 20 $(BUILD)/final/picture.log; exit 1; }

# GDS: the final DEF streamed with the cells' layouts
$(BUILD)/gds/dpc_cluster.gds: flow/gds.py $(BUILD)/final/dpc_cluster.odb
	@mkdir -p $(BUILD)/gds
	$(KLAYOUT) -zz -r flow/gds.py -rd design_def=$(BUILD)/final/dpc_cluster.def -rd gds=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(BUILD)/gds/gds.log 2>&1 || \
	    { tail -n 20 $(BUILD)/gds/gds.log; exit 1; }
	@tail -n 3 $(BUILD)/gds/gds.log

# hand-off views from the final database, one session a step, corner and mode
VIEW_DIR ?= $(BUILD)/views
SHIFT_CORNERS ?= SS FF
VIEW_CASES := $(addprefix func_,$(VIEW_CORNERS)) $(addprefix shift_,$(SHIFT_CORNERS))
VIEW_FILES := $(addprefix $(VIEW_DIR)/dpc_cluster,.gds .v .lef $(VIEW_CORNERS:%=_%.spef) \
	$(VIEW_CASES:%=_%.lib) $(VIEW_CASES:%=_%.sdc))

views: $(VIEW_FILES)
	@grep -h "^reference" $(VIEW_DIR)/work/constraints_*.log
	@grep -h "^macro clock pin slew" $(VIEW_DIR)/work/model_*.log | sort -t: -k2 -n | tail -n 1

# $(call view_step,STEP,MODE,CORNER,LOG)
define view_step
	@mkdir -p $(VIEW_DIR)/work
	@echo "views: $(4)"
	@$(LAYOUT_ENV) VIEW_STEP=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) $(PNR_RUN) flow/views.tcl \
	    > $(VIEW_DIR)/work/$(4).log 2>&1 || \
	    { tail -n 30 $(VIEW_DIR)/work/$(4).log; echo "views: $(4) failed, see $(VIEW_DIR)/work/$(4).log"; exit 1; }
endef

$(VIEW_DIR)/dpc_cluster.gds: $(BUILD)/gds/dpc_cluster.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/dpc_cluster.v: $(BUILD)/final/dpc_cluster.odb
	@mkdir -p $(VIEW_DIR)
	cp $(BUILD)/final/dpc_cluster.v $@

$(VIEW_DIR)/dpc_cluster.lef: flow/views.tcl $(LAYOUT_COMMON) $(BUILD)/final/dpc_cluster.odb
	$(call view_step,abstract,,,abstract)

# parasitics of one corner, extracted afresh
$(VIEW_DIR)/dpc_cluster_%.spef: flow/views.tcl $(LAYOUT_COMMON) $(BUILD)/final/dpc_cluster.odb
	$(call view_step,parasitics,,$*,parasitics_$*)

# the constraints of a mode at a corner, with the timing model made from them
# $(call view_rules,MODE,CORNER,SDC)
define view_rules
$(VIEW_DIR)/dpc_cluster_$(1)_$(2).sdc: flow/views.tcl $(LAYOUT_COMMON) $(3) $(VIEW_DIR)/dpc_cluster_$(2).spef
	$$(call view_step,constraints,$(1),$(2),constraints_$(1)_$(2))

$(VIEW_DIR)/dpc_cluster_$(1)_$(2).lib: $(VIEW_DIR)/dpc_cluster_$(1)_$(2).sdc
	$$(call view_step,model,$(1),$(2),model_$(1)_$(2))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,func,$(corner),$(LAYOUT_SDC))))
$(foreach corner,$(SHIFT_CORNERS),$(eval $(call view_rules,shift,$(corner),$(LAYOUT_SHIFT_SDC))))
