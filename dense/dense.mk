# release 3.0, the dense tile: the 1.3 copy with the derivative's patches, laid out from its own
# RTL by its own flow in the copy; content_hash, copy_refresh, ECO_PATHS and the 1.3 rules come
# from the including Makefile, eco/eco.mk and eco/busy_clear/busy_clear.mk
D30_BUILD ?= $(BUILD)/release30
D30_SRC := $(D30_BUILD)/src
D30_PATCHES := $(sort $(wildcard dense/*.patch))
# every pin keeps its edge and its place in the order of the 1.3 layout
D30_PIN_DEF := $(R13_BUILD)/final/dpc_cluster.def
D30_MAKE = $(MAKE) -C $(D30_SRC) BUILD=build THREADS=$(THREADS) PIN_DEF=$(abspath $(D30_PIN_DEF))

.PHONY: d30-source d30-synth d30-layout d30-views d30-check-views d30-equiv d30-trial d30-classes \
	d30-classes-final d30-review-paths d30-density d30-pins d30-pins-bad d30-bumps d30-floorplan-bad

# the 1.3 copy with the derivative's patches and its design description
d30-source: $(D30_BUILD)/design.json

$(D30_BUILD)/source.sha256: $(R13_BUILD)/source.sha256 $(D30_PATCHES) FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^))

$(D30_SRC)/build/source.sha256: $(D30_BUILD)/source.sha256 $(R13_SRC)/build/source.sha256
	$(call copy_refresh,$(R13_SRC),$(D30_PATCHES),$(D30_SRC))
	@cp $< $@

$(D30_SRC)/design.json: $(D30_SRC)/build/source.sha256 ;

$(D30_BUILD)/design.json: $(D30_SRC)/design.json
	jq --arg root $(D30_SRC)/ '$(ECO_PATHS)' $< > $@

# synthesis and every layout stage by the copy's own make, which decides by content
d30-synth: d30-source
	$(D30_MAKE) synth

d30-layout: d30-source r13-layout
	$(D30_MAKE) final gds

d30-views: d30-layout
	$(D30_MAKE) views

d30-check-views: d30-views
	$(D30_MAKE) check-views

# the derivative's netlist proved equal to its RTL
d30-equiv: d30-layout
	$(D30_MAKE) equiv EQUIV_NETLIST=$(realpath $(D30_SRC)/build/final/dpc_cluster.v)

# the supply feed points of sign-off's IR check at the dense tile's bump offset, generated from
# the final layout's M9 straps into signoff/dpc_cluster_dense.bumps.toml
d30-bumps: d30-layout
	cd $(D30_SRC) && BUILD_DIR=build BUMP_SOURCES=$(abspath signoff/dpc_cluster_dense.bumps.toml) THREADS=$(THREADS) \
	    $(PNR_RUN) flow/bump_sources.tcl > build/bump_sources.log 2>&1 || { tail -n 20 build/bump_sources.log; exit 1; }
	@grep -E "^(VDD|VSS):" $(D30_SRC)/build/bump_sources.log

# the trial: four placements of the frozen RTL, each to global and detailed route in a build
# folder of its own, the macro row's free 9.2 um at either end and the scale pair's top 12 or
# 24 um under the row; the layout keeps west and 24 (run R27)
D30_KEEPOUT := 47.321,51.443,68.095,72.217

# $(call d30_trial,GAP,DROP)
define d30_trial
	@echo "trial: free width at the $(1) end, scale pair $(2) um under the row"
	$(D30_MAKE) route BUILD=build/trial_$(1)_$(2) LAYOUT_NETLIST=build/synth/dpc_cluster.v ROW_GAP=$(1) EAST_PAIR_DROP=$(2)
	@cd $(D30_SRC) && for stage in place; do \
	    CLASS_STAGE=$$stage CLASS_REPORT=build/trial_$(1)_$(2)/classes_$$stage.txt BUILD_DIR=build/trial_$(1)_$(2) \
	        THREADS=$(THREADS) $(PNR_RUN) flow/path_classes.tcl > build/trial_$(1)_$(2)/classes_$$stage.log 2>&1 || \
	        { tail -n 20 build/trial_$(1)_$(2)/classes_$$stage.log; exit 1; }; done
	@cd $(D30_SRC) && REVIEW_STAGE=cts REVIEW_REPORT=build/trial_$(1)_$(2)/review_paths_cts.txt BUILD_DIR=build/trial_$(1)_$(2) \
	    THREADS=$(THREADS) $(PNR_RUN) flow/review_paths.tcl > build/trial_$(1)_$(2)/review_paths_cts.log 2>&1 || \
	    { tail -n 20 build/trial_$(1)_$(2)/review_paths_cts.log; exit 1; }
	@cd $(D30_SRC) && DENSITY_STAGE=place BUILD_DIR=build/trial_$(1)_$(2) THREADS=$(THREADS) \
	    $(PNR_RUN) flow/density.tcl > build/trial_$(1)_$(2)/density.log 2>&1 || \
	    { tail -n 20 build/trial_$(1)_$(2)/density.log; exit 1; }
	@cd $(D30_SRC) && python3 scripts/congestion_map.py --floorplan build/trial_$(1)_$(2)/floorplan/dpc_cluster.def \
	    --report build/trial_$(1)_$(2)/route/congestion.rpt --keepout $(D30_KEEPOUT) \
	    --out build/trial_$(1)_$(2)/congestion.ppm > build/trial_$(1)_$(2)/congestion_map.txt && \
	    convert build/trial_$(1)_$(2)/congestion.ppm build/trial_$(1)_$(2)/congestion.png
	@cd $(D30_SRC)/build/trial_$(1)_$(2) && grep -hE "^(wns|tns|worst slack)" place/place.log && \
	    grep -hE "^(before|swapped|SLVT)" classes_place.txt | grep -vE " 0 +0.0$$" ; \
	    grep -h "^density" density.log; head -n 7 review_paths_cts.txt | tail -n 5; \
	    grep -hE "^(global route|x [0-9]|detailed route|routed, (slow|fast):)" route/route.log; cat congestion_map.txt
endef

d30-trial: d30-source r13-layout
	$(D30_MAKE) synth
	$(call d30_trial,east,12)
	$(call d30_trial,west,12)
	$(call d30_trial,east,24)
	$(call d30_trial,west,24)
	$(D30_MAKE) ir BUILD=build/trial_west_24 LAYOUT_NETLIST=build/synth/dpc_cluster.v ROW_GAP=west EAST_PAIR_DROP=24

# the paths by class on the derivative's own placement and tree, and the worst path of each class
# on its final database, with its extracted parasitics
D30_CLASSES = cd $(D30_SRC) && CLASS_STAGE=$(1) CLASS_REPORT=build/classes_$(1).txt BUILD_DIR=build \
	THREADS=$(THREADS) $(PNR_RUN) flow/path_classes.tcl > build/classes_$(1).log 2>&1 || \
	{ tail -n 20 build/classes_$(1).log; echo "classes of $(1) failed"; exit 1; }; cat build/classes_$(1).txt

d30-classes: d30-layout
	@$(call D30_CLASSES,place)
	@$(call D30_CLASSES,cts)

d30-classes-final: d30-layout
	@$(call D30_CLASSES,final)

# the scale paths that finding DT-2 names, by stage, and the density on rows at placement
d30-review-paths: d30-layout
	@for stage in place cts final; do \
	    ( cd $(D30_SRC) && REVIEW_STAGE=$$stage REVIEW_REPORT=build/review_paths_$$stage.txt BUILD_DIR=build \
	        THREADS=$(THREADS) $(PNR_RUN) flow/review_paths.tcl > build/review_paths_$$stage.log 2>&1 ) || \
	        { tail -n 20 $(D30_SRC)/build/review_paths_$$stage.log; echo "review paths of $$stage failed"; exit 1; }; \
	    head -n 7 $(D30_SRC)/build/review_paths_$$stage.txt; \
	done

d30-density: d30-layout
	@for stage in place final; do \
	    ( cd $(D30_SRC) && DENSITY_STAGE=$$stage BUILD_DIR=build THREADS=$(THREADS) $(PNR_RUN) flow/density.tcl \
	        > build/density_$$stage.log 2>&1 ) || { tail -n 20 $(D30_SRC)/build/density_$$stage.log; exit 1; }; \
	    grep "^density" $(D30_SRC)/build/density_$$stage.log; \
	done

# the LEF footprint of the dense tile and its signal pins by edge and order against those of
# 1.3, and the check's refusal of a copy with two west pins swapped
D30_LEF_CHECK = python3 scripts/lef_pins.py --macro dpc_cluster --size 173.124,123.660

d30-pins: d30-views r13-views
	@mkdir -p $(D30_BUILD)
	@$(D30_LEF_CHECK) $(R13_BUILD)/views/dpc_cluster.lef $(D30_SRC)/build/views/dpc_cluster.lef > $(D30_BUILD)/pins.log; status=$$?; cat $(D30_BUILD)/pins.log; exit $$status

d30-pins-bad: d30-views r13-views
	@mkdir -p $(D30_BUILD)
	sed 's/^  PIN cmd_chk\[0\]$$/  PIN swap_pin/; s/^  END cmd_chk\[0\]$$/  END swap_pin/; s/^  PIN cmd_chk\[1\]$$/  PIN cmd_chk[0]/; s/^  END cmd_chk\[1\]$$/  END cmd_chk[0]/; s/^  PIN swap_pin$$/  PIN cmd_chk[1]/; s/^  END swap_pin$$/  END cmd_chk[1]/' \
	    $(D30_SRC)/build/views/dpc_cluster.lef > $(D30_BUILD)/swapped_pins.lef
	@cmp -s $(D30_SRC)/build/views/dpc_cluster.lef $(D30_BUILD)/swapped_pins.lef && \
	    { echo "the dense abstract has no pins cmd_chk[0] and cmd_chk[1] to swap"; exit 1; } || true
	@if $(D30_LEF_CHECK) $(R13_BUILD)/views/dpc_cluster.lef $(D30_BUILD)/swapped_pins.lef > $(D30_BUILD)/pins_bad.log 2>&1; then \
	    cat $(D30_BUILD)/pins_bad.log; echo "lef_pins passed an abstract with cmd_chk[0] and cmd_chk[1] swapped"; exit 1; fi
	@grep -q "^FAIL the west edge holds its pins in another order" $(D30_BUILD)/pins_bad.log || \
	    { cat $(D30_BUILD)/pins_bad.log; echo "lef_pins failed for another reason"; exit 1; }
	@echo "lef_pins refuses an abstract with cmd_chk[0] and cmd_chk[1] swapped"

# the dense tile's layout picture for the records, from its final stage's picture
doc/dense_layout.png: $(D30_SRC)/build/final/dpc_cluster.png
	convert $< -resize 640x $@

# the floorplan check at the dense tile's figure must refuse the 1.0 floorplan, which starts at 54%
d30-floorplan-bad: d30-source
	@mkdir -p $(D30_BUILD)
	@if tclsh $(D30_SRC)/scripts/check_floorplan.tcl -level dpc_cluster_dense -settings $(D30_SRC)/flow/settings.tcl \
	    -floorplan $(BUILD)/floorplan/dpc_cluster.def $(BUILD)/place/dpc_cluster.def > $(D30_BUILD)/floorplan_bad.log 2>&1; then \
	    cat $(D30_BUILD)/floorplan_bad.log; echo "check_floorplan passed the 1.0 layout at the dense tile's utilization"; exit 1; fi
	@grep -q "^FAIL utilization is .*, the target is 61% within 1.5" $(D30_BUILD)/floorplan_bad.log || \
	    { cat $(D30_BUILD)/floorplan_bad.log; echo "check_floorplan failed for another reason"; exit 1; }
	@grep "^FAIL" $(D30_BUILD)/floorplan_bad.log
	@echo "check_floorplan refuses the 1.0 layout at the dense tile's utilization"
