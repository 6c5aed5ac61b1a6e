# PNR_RUN, which runs a Tcl script in the place-and-route tool and exits, comes from the including Makefile
BUILD ?= build
THREADS ?= 4
LAYOUT_NETLIST ?= $(BUILD)/synth/dpc_cluster.v
LAYOUT_SDC ?= constraints/func.sdc
OPENROAD ?= openroad
# the outline in um, frozen; set both empty to size it from the netlist again
DIE_WIDTH ?= 186.354
DIE_HEIGHT ?= 133.110
# pitch of the core M5 straps in um
CORE_M5_PITCH ?= 2.7

LAYOUT_ENV = BUILD_DIR=$(BUILD) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
	THREADS=$(THREADS) DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT) CORE_M5_PITCH=$(CORE_M5_PITCH)
PICTURE_ENV = $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen
LAYOUT_COMMON = flow/settings.tcl flow/platform.tcl flow/layout.mk

# a stage script, with its log kept beside its results
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "layout: $(1)"
	@$(LAYOUT_ENV) $(PNR_RUN) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || \
	    { tail -n 30 $(BUILD)/$(1)/$(1).log; echo "layout: $(1) failed, see $(BUILD)/$(1)/$(1).log"; exit 1; }
endef

.PHONY: floorplan pdn place ir check-floorplan check-floorplan-bad
all: place check-floorplan

floorplan: $(BUILD)/floorplan/dpc_cluster.odb
pdn: $(BUILD)/pdn/dpc_cluster.odb
place: $(BUILD)/place/dpc_cluster.odb $(BUILD)/place/dpc_cluster.png
ir: $(BUILD)/ir/drop.txt $(BUILD)/ir/VDD.png

$(BUILD)/floorplan/inputs.sha256: flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(LAYOUT_SDC) FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(DIE_WIDTH) $(DIE_HEIGHT) $(TOOL_VERSIONS))

$(BUILD)/floorplan/dpc_cluster.odb: $(BUILD)/floorplan/inputs.sha256
	$(call layout_stage,floorplan)
	@grep -E "^(outline|core|keep-out):" $(BUILD)/floorplan/floorplan.log

$(BUILD)/pdn/inputs.sha256: flow/pdn.tcl $(LAYOUT_COMMON) $(BUILD)/floorplan/dpc_cluster.odb FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),M5=$(CORE_M5_PITCH) $(TOOL_VERSIONS))

$(BUILD)/pdn/dpc_cluster.odb: $(BUILD)/pdn/inputs.sha256
	$(call layout_stage,pdn)

$(BUILD)/place/inputs.sha256: flow/place.tcl flow/scan_chains.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) \
	    $(BUILD)/pdn/dpc_cluster.odb FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(THREADS) $(TOOL_VERSIONS))

$(BUILD)/place/dpc_cluster.odb: $(BUILD)/place/inputs.sha256
	$(call layout_stage,place)
	@grep -E "^(scan chains|wns|tns|worst|congestion)" $(BUILD)/place/place.log

$(BUILD)/place/dpc_cluster.png: flow/picture.tcl $(BUILD)/place/dpc_cluster.odb
	@PICTURE_DEF=$(BUILD)/place/dpc_cluster.def PICTURE_PNG=$@ $(PICTURE_ENV) \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 || \
	    { tail -n 20 $(BUILD)/place/picture.log; exit 1; }

$(BUILD)/ir/inputs.sha256: flow/ir.tcl flow/workload_power.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) \
	    $(BUILD)/place/dpc_cluster.odb FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS))

$(BUILD)/ir/drop.txt: $(BUILD)/ir/inputs.sha256
	$(call layout_stage,ir)
	@cat $@

$(BUILD)/ir/VDD.png: flow/ir_picture.tcl flow/workload_power.tcl $(BUILD)/ir/drop.txt
	@$(PICTURE_ENV) $(OPENROAD) -no_init -exit flow/ir_picture.tcl > $(BUILD)/ir/picture.log 2>&1 || \
	    { tail -n 20 $(BUILD)/ir/picture.log; exit 1; }
	@grep -E "^(Net|Percentage drop)" $(BUILD)/ir/picture.log

check-floorplan: $(BUILD)/place/dpc_cluster.odb
	tclsh scripts/check_floorplan.tcl -floorplan $(BUILD)/floorplan/dpc_cluster.def $(BUILD)/place/dpc_cluster.def

# the check must refuse a floorplan with a cell in the keep-out and a turned macro
check-floorplan-bad:
	@mkdir -p $(BUILD)/check
	@if tclsh scripts/check_floorplan.tcl tests/cases/floorplan_bad.def > $(BUILD)/check/floorplan_bad.log 2>&1; then \
	    cat $(BUILD)/check/floorplan_bad.log; echo "check_floorplan passed tests/cases/floorplan_bad.def"; exit 1; fi
	@grep -q "is inside the keep-out" $(BUILD)/check/floorplan_bad.log && \
	    grep -q "is turned to S" $(BUILD)/check/floorplan_bad.log || \
	    { cat $(BUILD)/check/floorplan_bad.log; echo "check_floorplan failed for another reason"; exit 1; }
	@grep FAIL $(BUILD)/check/floorplan_bad.log
	@echo "check_floorplan refuses tests/cases/floorplan_bad.def"
