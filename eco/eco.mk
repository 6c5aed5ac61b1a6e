# release 1.1 as an ECO on the routed 1.0 database; content_hash, LAYOUT_ENV, LAYOUT_COMMON,
# SYNTH_RUN, PNR_RUN and the 1.0 stages come from the including Makefile
ECO_BUILD ?= $(BUILD)/release11
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_START := $(BUILD)/final/dpc_cluster.odb
ECO_LOGIC := $(ECO_BUILD)/logic/dpc_eco_busy_cycles.v
ECO_ENV = $(LAYOUT_ENV) BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_LOGIC=$(ECO_LOGIC)
ECO_STAGE_COMMON = flow/corners.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) eco/eco.mk

# the project's files that the copy takes, build folders aside
ECO_COPIED := $(shell find . -path ./build -prune -o -path ./.git -prune -o -type f -print 2>/dev/null | sort)

.PHONY: eco-source eco-synth eco-layout eco-views eco-check-views eco-equiv eco-report

# the patched copy, and its design description with paths from the project's root; the
# constraints are those of 1.0, named as the sign-off modes name them
eco-source: $(ECO_BUILD)/design.json

# the copied files are hashed, not made prerequisites, since some of them (pictures) have rules
$(ECO_BUILD)/source.sha256: $(ECO_PATCHES) FORCE
	$(call content_hash,$@,$(ECO_COPIED),$(ECO_PATCHES))

# a copy is refreshed in place, not made again: it is patched aside and synced in by content,
# so unchanged files keep their dates and its own build folder (the reference netlist of the
# sign-offs) stays
# $(call copy_refresh,SOURCE,PATCHES,COPY)
define copy_refresh
	@rm -rf $(3).staged
	@mkdir -p $(3).staged $(3)/build
	@rsync -rlp --exclude=/build --exclude=/.git --exclude=__pycache__/ $(1)/ $(3).staged/
	@for patch in $(2); do \
	    echo "$(3): applying $$patch"; \
	    patch -d $(3).staged -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@rsync -rlp --checksum --delete --exclude=/build --exclude=__pycache__/ --out-format='$(3): %i %n' $(3).staged/ $(3)/
	@rm -rf $(3).staged
endef

# the copy's synthesis follows each refresh and reruns only when its inputs' content changed;
# a BUILD given on the command line reaches every sub-make, so the copy's own folder is named
ECO_SYNTH = $(MAKE) -C $(ECO_SRC) synth BUILD=build THREADS=$(THREADS)

$(ECO_SRC)/build/source.sha256: $(ECO_BUILD)/source.sha256
	$(call copy_refresh,.,$(ECO_PATCHES),$(ECO_SRC))
	$(ECO_SYNTH)
	@cp $< $@

ECO_PATHS = .files |= map($$root + .) | .inc |= map($$root + .) | .bench.files |= map($$root + .) \
	| .bench.inc |= map($$root + .) | .bench.data |= map($$root + .) | .spec = $$root + .spec | .model = $$root + .model \
	| .flow.config = $$root + .flow.config

$(ECO_SRC)/design.json: $(ECO_SRC)/build/source.sha256 ;

$(ECO_BUILD)/design.json: $(ECO_SRC)/design.json
	jq --arg root $(ECO_SRC)/ '$(ECO_PATHS)' $< > $@

# synthesis of the patched RTL, the reference of the equivalence proof; the copy's own make
# is asked every time, since it decides by content
eco-synth: $(ECO_SRC)/build/synth/dpc_cluster.v

$(ECO_SRC)/build/synth/dpc_cluster.v: $(ECO_SRC)/build/source.sha256 FORCE
	$(ECO_SYNTH)

# the added logic alone, to be spliced in as gates
$(ECO_BUILD)/logic/inputs.sha256: eco/busy_cycles_logic.sv eco/busy_cycles_logic.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(TOOL_VERSIONS))

$(ECO_LOGIC): $(ECO_BUILD)/logic/inputs.sha256
	echo eco/busy_cycles_logic.sv > $(ECO_BUILD)/logic/files.f
	$(SYNTH_RUN) -top dpc_eco_busy_cycles -files $(ECO_BUILD)/logic/files.f -out $(ECO_BUILD)/logic \
	    -sdc eco/busy_cycles_logic.sdc > $(ECO_BUILD)/logic/synth.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logic/synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(ECO_BUILD)/logic/synth.log

# the stages on the database, each reading the one before
# $(call eco_stage,SCRIPT,FOLDER)
define eco_stage
	@mkdir -p $(ECO_BUILD)/$(2)
	@echo "eco: $(1)"
	@$(ECO_ENV) $(PNR_RUN) eco/$(1).tcl > $(ECO_BUILD)/$(2)/$(1).log 2>&1 || \
	    { tail -n 30 $(ECO_BUILD)/$(2)/$(1).log; echo "eco: $(1) failed, see $(ECO_BUILD)/$(2)/$(1).log"; exit 1; }
	@grep -E "^(splice|place|clock|scan|route|eco|routed)[:,]" $(ECO_BUILD)/$(2)/$(1).log
endef

# $(call eco_rules,SCRIPT,FOLDER,INPUTS)
define eco_rules
$(ECO_BUILD)/$(2)/inputs.sha256: eco/$(1).tcl $(ECO_STAGE_COMMON) $(3) FORCE
	$$(call content_hash,$$@,$$(filter-out FORCE,$$^),$(THREADS) $(TOOL_VERSIONS))

$(ECO_BUILD)/$(2)/dpc_cluster.odb: $(ECO_BUILD)/$(2)/inputs.sha256
	$$(call eco_stage,$(1),$(2))
endef
$(eval $(call eco_rules,splice,splice,$(ECO_START) $(ECO_LOGIC)))
$(eval $(call eco_rules,place,place,$(ECO_BUILD)/splice/dpc_cluster.odb))
$(eval $(call eco_rules,clock,clock,$(ECO_BUILD)/place/dpc_cluster.odb))
$(eval $(call eco_rules,scan,scan,$(ECO_BUILD)/clock/dpc_cluster.odb))
$(eval $(call eco_rules,route,route,$(ECO_BUILD)/scan/dpc_cluster.odb))
$(eval $(call eco_rules,repair,eco,$(ECO_BUILD)/route/dpc_cluster.odb))

# fill, final checks and the hand-off netlist by the 1.0 script, then the GDS
$(ECO_BUILD)/final/inputs.sha256: flow/final.tcl $(BACKEND_COMMON) $(ECO_BUILD)/eco/dpc_cluster.odb FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(THREADS) $(TOOL_VERSIONS))

$(ECO_BUILD)/final/dpc_cluster.odb: $(ECO_BUILD)/final/inputs.sha256
	@mkdir -p $(ECO_BUILD)/final
	@echo "eco: final"
	@$(ECO_ENV) $(PNR_RUN) flow/final.tcl > $(ECO_BUILD)/final/final.log 2>&1 || \
	    { tail -n 30 $(ECO_BUILD)/final/final.log; echo "eco: final failed, see $(ECO_BUILD)/final/final.log"; exit 1; }
	@grep -E "^(final|fill)" $(ECO_BUILD)/final/final.log

$(ECO_BUILD)/gds/dpc_cluster.gds: flow/gds.py $(ECO_BUILD)/final/dpc_cluster.odb
	@mkdir -p $(ECO_BUILD)/gds
	$(KLAYOUT) -zz -r flow/gds.py -rd design_def=$(ECO_BUILD)/final/dpc_cluster.def -rd gds=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(ECO_BUILD)/gds/gds.log 2>&1 || \
	    { tail -n 20 $(ECO_BUILD)/gds/gds.log; exit 1; }
	@tail -n 3 $(ECO_BUILD)/gds/gds.log

# what the ECO is read by before sign-off: the read_hold ends in 1.0 and after, clock arrival
# of the new flops, paths through the added cells, and the picture round the register block
eco-report: $(ECO_BUILD)/report/before/summary.txt $(ECO_BUILD)/report/after/summary.txt $(ECO_BUILD)/eco/register_block.png

# $(call eco_report,DATABASE,FOLDER,ADDED)
define eco_report
	@mkdir -p $(2)
	@$(ECO_ENV) ECO_REPORT_DB=$(1) ECO_REPORT_OUT=$(2) ECO_REPORT_ADDED=$(3) $(PNR_RUN) eco/report.tcl > $(2)/report.log 2>&1 || \
	    { tail -n 30 $(2)/report.log; exit 1; }
	@sed "s/^/$(notdir $(patsubst %/,%,$(2))): /" $(2)/summary.txt
endef

$(ECO_BUILD)/report/before/summary.txt: eco/report.tcl $(ECO_START)
	$(call eco_report,$(ECO_START),$(dir $@),)

$(ECO_BUILD)/report/after/summary.txt: eco/report.tcl $(ECO_BUILD)/final/dpc_cluster.odb
	$(call eco_report,$(ECO_BUILD)/final/dpc_cluster.odb,$(dir $@),$(ECO_BUILD)/eco/added.txt)

$(ECO_BUILD)/eco/register_block.png: eco/picture.tcl $(ECO_BUILD)/final/dpc_cluster.odb
	@$(PICTURE_ENV) BUILD_DIR=$(ECO_BUILD) PICTURE_PNG=$@ $(OPENROAD) -no_init -exit eco/picture.tcl \
	    > $(ECO_BUILD)/eco/picture.log 2>&1 || { tail -n 20 $(ECO_BUILD)/eco/picture.log; exit 1; }
	@grep "^picture" $(ECO_BUILD)/eco/picture.log

eco-layout: $(ECO_BUILD)/gds/dpc_cluster.gds eco-report

# the 1.0 view steps on the ECO's final database, which the sub-make takes as given;
# since it then never counts the layout as newer than the views, views of another
# layout are removed first, known by the hash of the final DEF and GDS
ECO_GIVEN = -o $(ECO_BUILD)/final/dpc_cluster.odb -o $(ECO_BUILD)/gds/dpc_cluster.gds
eco-views: eco-layout
	@sha256sum $(ECO_BUILD)/final/dpc_cluster.def $(ECO_BUILD)/gds/dpc_cluster.gds > $(ECO_BUILD)/views_layout.sha256
	@cmp -s $(ECO_BUILD)/views_layout.sha256 $(ECO_BUILD)/views/layout.sha256 || rm -rf $(ECO_BUILD)/views
	$(MAKE) views BUILD=$(ECO_BUILD) $(ECO_GIVEN)
	@cp $(ECO_BUILD)/views_layout.sha256 $(ECO_BUILD)/views/layout.sha256

eco-check-views: eco-views
	$(MAKE) check-views BUILD=$(ECO_BUILD) $(ECO_GIVEN)

# the ECO netlist proved equal to the patched RTL
eco-equiv: $(ECO_SRC)/build/synth/dpc_cluster.v $(ECO_BUILD)/final/dpc_cluster.odb
	$(MAKE) -C $(ECO_SRC) equiv BUILD=build EQUIV_NETLIST=$(realpath $(ECO_BUILD)/final/dpc_cluster.v) THREADS=$(THREADS)

# the committed picture of the placement round the register block
doc/eco_register_block.png: $(ECO_BUILD)/eco/register_block.png
	convert $< -resize 480x $@
