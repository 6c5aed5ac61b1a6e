# release 1.4, the 1.1 GHz part laid out anew in the 1.3 tile with the starvation guard mended:
# the 1.3 copy with the grade's flow and the patches of guard/, laid out from its own RTL by the
# copy's own flow; content_hash, copy_refresh, ECO_PATHS and the 1.3 and 2.0 rules come from the
# including Makefile, eco/eco.mk, eco/busy_clear/busy_clear.mk and grade/grade.mk
R14_BUILD ?= $(BUILD)/release14
R14_SRC := $(R14_BUILD)/src
# the grade's flow and spare plan, which serve the 1.3 tile at either period, then the mend
R14_PATCHES := grade/04_flow.patch grade/07_spares.patch $(sort $(wildcard guard/*.patch))
# every pin stands where the 1.3 layout has it
R14_PIN_DEF := $(R13_BUILD)/final/dpc_cluster.def
R14_MAKE = $(MAKE) -C $(R14_SRC) BUILD=build THREADS=$(THREADS) PIN_DEF=$(abspath $(R14_PIN_DEF))

.PHONY: r14-source r14-synth r14-layout r14-views r14-check-views r14-equiv r14-pins r14-classes-final

r14-source: $(R14_BUILD)/design.json

$(R14_BUILD)/source.sha256: $(R13_BUILD)/source.sha256 $(R14_PATCHES) FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^))

$(R14_SRC)/build/source.sha256: $(R14_BUILD)/source.sha256 $(R13_SRC)/build/source.sha256
	$(call copy_refresh,$(R13_SRC),$(R14_PATCHES),$(R14_SRC))
	@cp $< $@

$(R14_SRC)/design.json: $(R14_SRC)/build/source.sha256 ;

$(R14_BUILD)/design.json: $(R14_SRC)/design.json
	jq --arg root $(R14_SRC)/ '$(ECO_PATHS)' $< > $@

# synthesis and every layout stage by the copy's own make, which decides by content
r14-synth: r14-source
	$(R14_MAKE) synth

r14-layout: r14-source r13-layout
	$(R14_MAKE) final gds

r14-views: r14-layout
	$(R14_MAKE) views

r14-check-views: r14-views
	$(R14_MAKE) check-views

# the netlist proved equal to the mended RTL
r14-equiv: r14-layout
	$(R14_MAKE) equiv EQUIV_NETLIST=$(realpath $(R14_SRC)/build/final/dpc_cluster.v)

# the LEF footprint and signal pins against those of 1.3; g20-pins-bad shows the check's refusal
r14-pins: r14-views r13-views
	@mkdir -p $(R14_BUILD)
	@$(G20_LEF_CHECK) $(R13_BUILD)/views/dpc_cluster.lef $(R14_SRC)/build/views/dpc_cluster.lef > $(R14_BUILD)/pins.log; status=$$?; cat $(R14_BUILD)/pins.log; exit $$status

# the worst path of each class on the final database
r14-classes-final: r14-layout
	$(call g20_classes,$(R14_SRC),final)

# the layout picture for the records
doc/guard_layout.png: $(R14_SRC)/build/final/dpc_cluster.png
	convert $< -resize 640x $@
