# release 2.0, the 1.2 GHz grade: the 1.3 copy with the grade's patches, laid out from its own
# RTL by its own flow in the copy; content_hash, copy_refresh, ECO_PATHS and the 1.3 rules come
# from the including Makefile, eco/eco.mk and eco/busy_clear/busy_clear.mk
G20_BUILD ?= $(BUILD)/release20
G20_SRC := $(G20_BUILD)/src
G20_PATCHES := $(sort $(wildcard grade/*.patch))
# 2.0 as released at f9fb7cb, whose synthesis the layout takes with the guard's hold rule
# added as gates, so that the mend moves no other cell of synthesis
G20_RELEASED_PATCHES := $(sort $(wildcard grade/0[1-8]_*.patch))
G20_RELEASED_SRC := $(G20_BUILD)/released/src
G20_GUARD_NETLIST := $(G20_SRC)/build/guard/dpc_cluster.v
# every pin of the grade stands where the 1.3 layout has it
G20_PIN_DEF := $(R13_BUILD)/final/dpc_cluster.def
G20_MAKE = $(MAKE) -C $(G20_SRC) BUILD=build THREADS=$(THREADS) PIN_DEF=$(abspath $(G20_PIN_DEF))

.PHONY: g20-source g20-guard-netlist g20-synth g20-layout g20-views g20-check-views g20-equiv g20-trial g20-classes g20-classes-final g20-review-paths \
	g20-pins g20-pins-bad

# the 1.3 copy with the grade's patches and its design description
g20-source: $(G20_BUILD)/design.json

$(G20_BUILD)/source.sha256: $(R13_BUILD)/source.sha256 $(G20_PATCHES) FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^))

$(G20_SRC)/build/source.sha256: $(G20_BUILD)/source.sha256 $(R13_SRC)/build/source.sha256
	$(call copy_refresh,$(R13_SRC),$(G20_PATCHES),$(G20_SRC))
	@cp $< $@

$(G20_SRC)/design.json: $(G20_SRC)/build/source.sha256 ;

$(G20_BUILD)/design.json: $(G20_SRC)/design.json
	jq --arg root $(G20_SRC)/ '$(ECO_PATHS)' $< > $@

$(G20_BUILD)/released/source.sha256: $(R13_BUILD)/source.sha256 $(G20_RELEASED_PATCHES) FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^))

$(G20_RELEASED_SRC)/build/source.sha256: $(G20_BUILD)/released/source.sha256 $(R13_SRC)/build/source.sha256
	$(call copy_refresh,$(R13_SRC),$(G20_RELEASED_PATCHES),$(G20_RELEASED_SRC))
	@cp $< $@

# the released synthesis with the hold rule, written again whenever either changes
g20-guard-netlist: g20-source $(G20_RELEASED_SRC)/build/source.sha256
	$(MAKE) -C $(G20_RELEASED_SRC) synth BUILD=build THREADS=$(THREADS)
	@mkdir -p $(dir $(G20_GUARD_NETLIST))
	python3 grade/guard_netlist.py $(G20_RELEASED_SRC)/build/synth/dpc_cluster.v $(G20_GUARD_NETLIST).new
	@if cmp -s $(G20_GUARD_NETLIST).new $(G20_GUARD_NETLIST); then rm $(G20_GUARD_NETLIST).new; \
	    else mv $(G20_GUARD_NETLIST).new $(G20_GUARD_NETLIST); fi

# synthesis and every layout stage by the copy's own make, which decides by content
g20-synth: g20-source
	$(G20_MAKE) synth

g20-layout: g20-source g20-guard-netlist r13-layout
	$(G20_MAKE) final gds

g20-views: g20-layout
	$(G20_MAKE) views

g20-check-views: g20-views
	$(G20_MAKE) check-views

# the grade's netlist proved equal to the grade's RTL
g20-equiv: g20-layout
	$(G20_MAKE) equiv EQUIV_NETLIST=$(realpath $(G20_SRC)/build/final/dpc_cluster.v)

# the trial: the 1.3 RTL, synthesized and placed with the grade's constraints alone, and its
# failing paths by class before and after threshold swaps, at placement and after the tree
G20_TRIAL_SRC := $(G20_BUILD)/trial/src
G20_TRIAL_PATCHES := grade/01_constraints.patch

$(G20_BUILD)/trial/source.sha256: $(R13_BUILD)/source.sha256 $(G20_TRIAL_PATCHES) FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^))

$(G20_TRIAL_SRC)/build/source.sha256: $(G20_BUILD)/trial/source.sha256 $(R13_SRC)/build/source.sha256
	$(call copy_refresh,$(R13_SRC),$(G20_TRIAL_PATCHES),$(G20_TRIAL_SRC))
	@cp $< $@

# $(call g20_classes,SOURCE,STAGE)
define g20_classes
	@echo "classes: $(1), $(2)"
	@cd $(1) && CLASS_STAGE=$(2) CLASS_REPORT=build/classes_$(2).txt BUILD_DIR=build THREADS=$(THREADS) \
	    $(PNR_RUN) flow/path_classes.tcl > build/classes_$(2).log 2>&1 || \
	    { tail -n 20 build/classes_$(2).log; echo "classes of $(1) at $(2) failed"; exit 1; }
	@cat $(1)/build/classes_$(2).txt
endef

g20-trial: $(G20_TRIAL_SRC)/build/source.sha256 r13-layout
	$(MAKE) -C $(G20_TRIAL_SRC) cts BUILD=build THREADS=$(THREADS)
	$(call g20_classes,$(G20_TRIAL_SRC),place)
	$(call g20_classes,$(G20_TRIAL_SRC),cts)

# the same classes on the grade's own placement and tree
g20-classes: g20-layout
	$(call g20_classes,$(G20_SRC),place)
	$(call g20_classes,$(G20_SRC),cts)

# the worst path of each class on the grade's final database, with its extracted parasitics
g20-classes-final: g20-layout
	$(call g20_classes,$(G20_SRC),final)

# the grade's LEF footprint and signal pins against those of 1.3, and the check's refusal of
# a copy of the 1.3 abstract with one pin moved a track
G20_LEF_CHECK = python3 scripts/lef_pins.py --macro dpc_cluster
G20_BAD_PIN := RECT  0 64.704 0.084 64.728
G20_MOVED_PIN := RECT  0 64.920 0.084 64.944

g20-pins: g20-views r13-views
	@mkdir -p $(G20_BUILD)
	@$(G20_LEF_CHECK) $(R13_BUILD)/views/dpc_cluster.lef $(G20_SRC)/build/views/dpc_cluster.lef > $(G20_BUILD)/pins.log; status=$$?; cat $(G20_BUILD)/pins.log; exit $$status

g20-pins-bad: r13-views
	@mkdir -p $(G20_BUILD)
	@grep -qF '$(G20_BAD_PIN)' $(R13_BUILD)/views/dpc_cluster.lef || { echo "the 1.3 abstract has no '$(G20_BAD_PIN)'"; exit 1; }
	sed 's/$(G20_BAD_PIN)/$(G20_MOVED_PIN)/' $(R13_BUILD)/views/dpc_cluster.lef > $(G20_BUILD)/moved_pin.lef
	@if $(G20_LEF_CHECK) $(R13_BUILD)/views/dpc_cluster.lef $(G20_BUILD)/moved_pin.lef > $(G20_BUILD)/pins_bad.log 2>&1; then \
	    cat $(G20_BUILD)/pins_bad.log; echo "lef_pins passed an abstract with cmd_chk[0] moved"; exit 1; fi
	@grep -q "^FAIL pin cmd_chk\[0\]: shapes" $(G20_BUILD)/pins_bad.log || \
	    { cat $(G20_BUILD)/pins_bad.log; echo "lef_pins failed for another reason"; exit 1; }
	@echo "lef_pins refuses an abstract with cmd_chk[0] moved a track"

# the grade's layout picture for the records, from its final stage's picture
doc/grade_layout.png: $(G20_SRC)/build/final/dpc_cluster.png
	convert $< -resize 640x $@

# the paths that the review findings GR-1 and GR-3 name, by stage of the grade's layout
g20-review-paths: g20-layout
	@for stage in place cts final; do \
	    echo "review paths: $(G20_SRC), $$stage"; \
	    ( cd $(G20_SRC) && REVIEW_STAGE=$$stage REVIEW_REPORT=build/review_paths_$$stage.txt BUILD_DIR=build \
	        THREADS=$(THREADS) $(PNR_RUN) $(abspath flow/review_paths.tcl) > build/review_paths_$$stage.log 2>&1 ) || \
	        { tail -n 20 $(G20_SRC)/build/review_paths_$$stage.log; echo "review paths of $$stage failed"; exit 1; }; \
	    head -n 7 $(G20_SRC)/build/review_paths_$$stage.txt; \
	done
