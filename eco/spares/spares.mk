# release 1.2, spare cells added to the routed 1.1 database; content_hash, LAYOUT_ENV,
# LAYOUT_COMMON, PNR_RUN and the 1.1 rules and copy_refresh come from the including Makefile
# and eco/eco.mk, the distance check from scripts/spare_distance.mk
SPARE_BUILD ?= $(BUILD)/release12
SPARE_SRC := $(SPARE_BUILD)/src
SPARE_PATCHES := $(sort $(wildcard eco/spares/*.patch))
SPARE_START := $(ECO_BUILD)/final/dpc_cluster.odb
# the plan's distance in um from every logic cell to a cluster, which the placement
# and the distance check share
SPARE_MAX_DISTANCE ?= 25
SPARE_ENV = $(LAYOUT_ENV) BUILD_DIR=$(SPARE_BUILD) SPARE_START=$(SPARE_START) SPARE_MAX_DISTANCE=$(SPARE_MAX_DISTANCE)
SPARE_STAGE_COMMON = flow/corners.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) eco/spares/spares.mk

.PHONY: spare-source spare-layout spare-views spare-check-views spare-equiv spare-report

# the 1.1 copy with the specification's spare plan, and its design description
spare-source: $(SPARE_BUILD)/design.json

$(SPARE_BUILD)/source.sha256: $(ECO_BUILD)/source.sha256 $(SPARE_PATCHES) FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^))

$(SPARE_SRC)/build/source.sha256: $(SPARE_BUILD)/source.sha256 $(ECO_SRC)/build/source.sha256
	$(call copy_refresh,$(ECO_SRC),$(SPARE_PATCHES),$(SPARE_SRC))
	@cp $< $@

$(SPARE_SRC)/design.json: $(SPARE_SRC)/build/source.sha256 ;

$(SPARE_BUILD)/design.json: $(SPARE_SRC)/design.json
	jq --arg root $(SPARE_SRC)/ '$(ECO_PATHS)' $< > $@

# the stages on the database, each reading the one before
# $(call spare_rules,SCRIPT,FOLDER,INPUTS)
define spare_rules
$(SPARE_BUILD)/$(2)/inputs.sha256: eco/spares/$(1).tcl $(SPARE_STAGE_COMMON) $(3) FORCE
	$$(call content_hash,$$@,$$(filter-out FORCE,$$^),$(THREADS) $(SPARE_MAX_DISTANCE) $(TOOL_VERSIONS))

$(SPARE_BUILD)/$(2)/dpc_cluster.odb: $(SPARE_BUILD)/$(2)/inputs.sha256
	@mkdir -p $(SPARE_BUILD)/$(2)
	@echo "spares: $(1)"
	@$(SPARE_ENV) $(PNR_RUN) eco/spares/$(1).tcl > $(SPARE_BUILD)/$(2)/$(1).log 2>&1 || \
	    { tail -n 30 $(SPARE_BUILD)/$(2)/$(1).log; echo "spares: $(1) failed, see $(SPARE_BUILD)/$(2)/$(1).log"; exit 1; }
	@grep -E "^(unfill|place|tie|route):" $(SPARE_BUILD)/$(2)/$(1).log
endef
$(eval $(call spare_rules,unfill,unfill,$(SPARE_START)))
$(eval $(call spare_rules,place,place,$(SPARE_BUILD)/unfill/dpc_cluster.odb))
$(eval $(call spare_rules,tie,tie,$(SPARE_BUILD)/place/dpc_cluster.odb))
$(eval $(call spare_rules,route,eco,$(SPARE_BUILD)/tie/dpc_cluster.odb))

# fill, final checks and the hand-off netlist by the 1.0 script, then the GDS
$(SPARE_BUILD)/final/inputs.sha256: flow/final.tcl $(BACKEND_COMMON) $(SPARE_BUILD)/eco/dpc_cluster.odb FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(THREADS) $(TOOL_VERSIONS))

$(SPARE_BUILD)/final/dpc_cluster.odb: $(SPARE_BUILD)/final/inputs.sha256
	@mkdir -p $(SPARE_BUILD)/final
	@echo "spares: final"
	@$(SPARE_ENV) $(PNR_RUN) flow/final.tcl > $(SPARE_BUILD)/final/final.log 2>&1 || \
	    { tail -n 30 $(SPARE_BUILD)/final/final.log; echo "spares: final failed, see $(SPARE_BUILD)/final/final.log"; exit 1; }
	@grep -E "^(final|fill)" $(SPARE_BUILD)/final/final.log

$(SPARE_BUILD)/gds/dpc_cluster.gds: flow/gds.py $(SPARE_BUILD)/final/dpc_cluster.odb
	@mkdir -p $(SPARE_BUILD)/gds
	$(KLAYOUT) -zz -r flow/gds.py -rd design_def=$(SPARE_BUILD)/final/dpc_cluster.def -rd gds=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(SPARE_BUILD)/gds/gds.log 2>&1 || \
	    { tail -n 20 $(SPARE_BUILD)/gds/gds.log; exit 1; }
	@tail -n 3 $(SPARE_BUILD)/gds/gds.log

# read before sign-off: timing and the spares' cells before and after, the distance
# of every logic cell to its nearest cluster, and the picture with the clusters marked
spare-report: $(SPARE_BUILD)/report/before/summary.txt $(SPARE_BUILD)/report/after/summary.txt \
	$(SPARE_BUILD)/report/spares.png spare-distance

# $(call spare_report,DATABASE,FOLDER)
define spare_report
	@mkdir -p $(2)
	@$(SPARE_ENV) SPARE_REPORT_DB=$(1) SPARE_REPORT_OUT=$(2) $(PNR_RUN) eco/spares/report.tcl > $(2)/report.log 2>&1 || \
	    { tail -n 30 $(2)/report.log; exit 1; }
	@sed "s/^/$(notdir $(patsubst %/,%,$(2))): /" $(2)/summary.txt
endef

$(SPARE_BUILD)/report/before/summary.txt: eco/spares/report.tcl $(SPARE_START)
	$(call spare_report,$(SPARE_START),$(dir $@))

$(SPARE_BUILD)/report/after/summary.txt: eco/spares/report.tcl $(SPARE_BUILD)/final/dpc_cluster.odb
	$(call spare_report,$(SPARE_BUILD)/final/dpc_cluster.odb,$(dir $@))

$(SPARE_BUILD)/report/spares.png: eco/spares/picture.tcl $(SPARE_BUILD)/final/dpc_cluster.odb
	@mkdir -p $(dir $@)
	@$(PICTURE_ENV) BUILD_DIR=$(SPARE_BUILD) PICTURE_PNG=$@ $(OPENROAD) -no_init -exit eco/spares/picture.tcl \
	    > $(SPARE_BUILD)/report/picture.log 2>&1 || { tail -n 20 $(SPARE_BUILD)/report/picture.log; exit 1; }
	@grep "^picture" $(SPARE_BUILD)/report/picture.log

spare-layout: $(SPARE_BUILD)/gds/dpc_cluster.gds spare-report

# the 1.0 view steps on the final database of 1.2, which the sub-make takes as given;
# since it then never counts the layout as newer than the views, views of another
# layout are removed first, known by the hash of the final DEF and GDS
SPARE_GIVEN = -o $(SPARE_BUILD)/final/dpc_cluster.odb -o $(SPARE_BUILD)/gds/dpc_cluster.gds
spare-views: spare-layout
	@sha256sum $(SPARE_BUILD)/final/dpc_cluster.def $(SPARE_BUILD)/gds/dpc_cluster.gds > $(SPARE_BUILD)/views_layout.sha256
	@cmp -s $(SPARE_BUILD)/views_layout.sha256 $(SPARE_BUILD)/views/layout.sha256 || rm -rf $(SPARE_BUILD)/views
	$(MAKE) views BUILD=$(SPARE_BUILD) $(SPARE_GIVEN)
	@cp $(SPARE_BUILD)/views_layout.sha256 $(SPARE_BUILD)/views/layout.sha256

spare-check-views: spare-views
	$(MAKE) check-views BUILD=$(SPARE_BUILD) $(SPARE_GIVEN)

# the 1.2 netlist proved equal to the 1.1 RTL
spare-equiv: $(ECO_SRC)/build/synth/dpc_cluster.v $(SPARE_BUILD)/final/dpc_cluster.odb
	$(MAKE) -C $(ECO_SRC) equiv BUILD=build EQUIV_NETLIST=$(realpath $(SPARE_BUILD)/final/dpc_cluster.v) THREADS=$(THREADS)

# the committed picture of the spares, each cluster ringed at its centre; the
# picture is drawn at 0.2 um a pixel from the die's north-west corner
SPARE_PICTURE_HEIGHT_UM = 133.11
doc/spares.png: $(SPARE_BUILD)/report/spares.png spare-distance
	awk -F'\t' 'NR > 1 { x = $$2 / 0.2; y = ($(SPARE_PICTURE_HEIGHT_UM) - $$3) / 0.2; \
	    printf "circle %d,%d %d,%d\n", x, y, x + 18, y }' $(SPARE_DIR)/clusters.tsv > $(SPARE_BUILD)/report/clusters.mvg
	convert $< -fill none -stroke yellow -strokewidth 3 -draw "$$(cat $(SPARE_BUILD)/report/clusters.mvg)" -resize 640x -colors 64 $@
