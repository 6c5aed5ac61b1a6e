# release 1.3, a metal-only change on the spare cells of the routed 1.2 database;
# content_hash, LAYOUT_ENV, LAYOUT_COMMON, PNR_RUN, copy_refresh and the 1.2 rules come
# from the including Makefile, eco/eco.mk and eco/spares/spares.mk
R13_BUILD ?= $(BUILD)/release13
R13_SRC := $(R13_BUILD)/src
R13_PATCHES := $(sort $(wildcard eco/busy_clear/*.patch))
R13_START := $(SPARE_BUILD)/final/dpc_cluster
R13_CHANGES := eco/busy_clear/changes.tsv
R13_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# the masks that the change may touch, and the layers that its new wires take; a via
# onto a cell's pin draws its pad on M1, so M1 is among them
R13_MASKS ?= M1,V1,M2,V2,M3
R13_ROUTE_LAYERS ?= M2-M3

R13_ENV = $(LAYOUT_ENV) BUILD_DIR=$(R13_BUILD) R13_START=$(R13_START).odb R13_CHANGES=$(R13_CHANGES) \
	R13_ROUTE_LAYERS=$(R13_ROUTE_LAYERS)
R13_STAGE_COMMON = flow/corners.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) eco/busy_clear/busy_clear.mk
R13_WIRES = python3 eco/busy_clear/wires.py

.PHONY: r13-source r13-synth r13-layout r13-views r13-check-views r13-equiv r13-report r13-masks \
	r13-spare-distance r13-spare-distance-bad r13-wires-cases r13-masks-bad

# the 1.2 copy with the 1.3 patches, its design description and its synthesis
r13-source: $(R13_BUILD)/design.json

$(R13_BUILD)/source.sha256: $(SPARE_BUILD)/source.sha256 $(R13_PATCHES) FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^))

# the copy is refreshed in place by copy_refresh of eco/eco.mk, and its synthesis, the
# reference netlist of the sign-off, follows it
R13_SYNTH = $(MAKE) -C $(R13_SRC) synth BUILD=build THREADS=$(THREADS)

$(R13_SRC)/build/source.sha256: $(R13_BUILD)/source.sha256 $(SPARE_SRC)/build/source.sha256
	$(call copy_refresh,$(SPARE_SRC),$(R13_PATCHES),$(R13_SRC))
	$(R13_SYNTH)
	@cp $< $@

$(R13_SRC)/design.json: $(R13_SRC)/build/source.sha256 ;

$(R13_BUILD)/design.json: $(R13_SRC)/design.json
	jq --arg root $(R13_SRC)/ '$(ECO_PATHS)' $< > $@

r13-synth: $(R13_SRC)/build/synth/dpc_cluster.v

$(R13_SRC)/build/synth/dpc_cluster.v: $(R13_SRC)/build/source.sha256 FORCE
	$(R13_SYNTH)

# the change list on the 1.2 database: pins moved, the old nets' wires cut back on the
# allowed masks, the new nets and branches routed in a session of their own and spliced in
$(R13_BUILD)/apply/inputs.sha256: eco/busy_clear/apply.tcl $(R13_CHANGES) $(R13_STAGE_COMMON) $(R13_START).odb FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(THREADS) $(TOOL_VERSIONS))

$(R13_BUILD)/apply/dpc_cluster.def: $(R13_BUILD)/apply/inputs.sha256
	@mkdir -p $(dir $@)
	@echo "r13: apply"
	@$(R13_ENV) $(PNR_RUN) eco/busy_clear/apply.tcl > $(dir $@)apply.log 2>&1 || \
	    { tail -n 30 $(dir $@)apply.log; echo "r13: apply failed, see $(dir $@)apply.log"; exit 1; }
	@grep -E "^apply: [0-9]" $(dir $@)apply.log

$(R13_BUILD)/prune/inputs.sha256: eco/busy_clear/wires.py $(R13_BUILD)/apply/dpc_cluster.def FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(R13_MASKS))

$(R13_BUILD)/prune/dpc_cluster.def: $(R13_BUILD)/prune/inputs.sha256
	@echo "r13: prune"
	@$(R13_WIRES) prune --input $(R13_BUILD)/apply/dpc_cluster.def --pins $(R13_BUILD)/apply/pins.tsv \
	    --lef $(R13_TECH_LEF) --layers $(R13_MASKS) --output $@ --report $(dir $@)pruned.tsv | tee $(dir $@)prune.log

$(R13_BUILD)/route/inputs.sha256: eco/busy_clear/route.tcl eco/busy_clear/wires.py $(R13_STAGE_COMMON) \
	$(R13_BUILD)/prune/dpc_cluster.def FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(THREADS) $(R13_ROUTE_LAYERS) $(TOOL_VERSIONS))

$(R13_BUILD)/route/dpc_cluster.def: $(R13_BUILD)/route/inputs.sha256
	@mkdir -p $(dir $@)
	@echo "r13: route"
	@$(R13_ENV) $(PNR_RUN) eco/busy_clear/route.tcl > $(dir $@)route.log 2>&1 || \
	    { tail -n 30 $(dir $@)route.log; echo "r13: route failed, see $(dir $@)route.log"; exit 1; }
	@grep -E "^route: " $(dir $@)route.log
	@$(R13_WIRES) splice --input $(R13_BUILD)/prune/dpc_cluster.def --routed $(dir $@)scratch.def \
	    --map $(dir $@)nets.txt --output $@ | tee $(dir $@)splice.log

$(R13_BUILD)/eco/inputs.sha256: eco/busy_clear/join.tcl $(R13_STAGE_COMMON) $(R13_BUILD)/route/dpc_cluster.def FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(THREADS) $(TOOL_VERSIONS))

$(R13_BUILD)/eco/dpc_cluster.odb: $(R13_BUILD)/eco/inputs.sha256
	@mkdir -p $(dir $@)
	@echo "r13: join"
	@$(R13_ENV) $(PNR_RUN) eco/busy_clear/join.tcl > $(dir $@)join.log 2>&1 || \
	    { tail -n 30 $(dir $@)join.log; echo "r13: join failed, see $(dir $@)join.log"; exit 1; }
	@grep -E "^join: " $(dir $@)join.log

# design rules, the hand-off netlist and parasitics by the 1.0 final script, then the GDS;
# every site is filled already, so the fill step adds nothing
$(R13_BUILD)/final/inputs.sha256: flow/final.tcl $(BACKEND_COMMON) $(R13_BUILD)/eco/dpc_cluster.odb FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^),$(THREADS) $(TOOL_VERSIONS))

$(R13_BUILD)/final/dpc_cluster.odb: $(R13_BUILD)/final/inputs.sha256
	@mkdir -p $(dir $@)
	@echo "r13: final"
	@$(R13_ENV) $(PNR_RUN) flow/final.tcl > $(dir $@)final.log 2>&1 || \
	    { tail -n 30 $(dir $@)final.log; echo "r13: final failed, see $(dir $@)final.log"; exit 1; }
	@grep -E "^(final|fill)" $(dir $@)final.log

$(R13_BUILD)/gds/dpc_cluster.gds: flow/gds.py $(R13_BUILD)/final/dpc_cluster.odb
	@mkdir -p $(dir $@)
	$(KLAYOUT) -zz -r flow/gds.py -rd design_def=$(R13_BUILD)/final/dpc_cluster.def -rd gds=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(dir $@)gds.log 2>&1 || \
	    { tail -n 20 $(dir $@)gds.log; exit 1; }
	@tail -n 3 $(dir $@)gds.log

# the masks whose wiring differs from 1.2, which must lie in R13_MASKS, with cells,
# special nets and pins unchanged
r13-masks: $(R13_BUILD)/report/masks.tsv

$(R13_BUILD)/report/masks.tsv: eco/busy_clear/wires.py $(R13_START).def $(R13_BUILD)/final/dpc_cluster.odb
	@mkdir -p $(dir $@)
	$(R13_WIRES) masks --before $(R13_START).def --after $(R13_BUILD)/final/dpc_cluster.def --lef $(R13_TECH_LEF) \
	    --layers $(R13_MASKS) --report $@

# read before sign-off: timing at SS, TT and FF in both modes before and after, the
# nets that the change wired, the changed masks and the picture round the register block
r13-report: $(R13_BUILD)/report/before/summary.txt $(R13_BUILD)/report/after/summary.txt \
	$(R13_BUILD)/report/masks.tsv $(R13_BUILD)/report/register_block.png

# $(call r13_report,DATABASE,FOLDER,NETS)
define r13_report
	@mkdir -p $(2)
	@$(R13_ENV) R13_REPORT_DB=$(1) R13_REPORT_OUT=$(2) $(if $(3),R13_REPORT_NETS=$(3)) $(PNR_RUN) eco/busy_clear/report.tcl \
	    > $(2)/report.log 2>&1 || { tail -n 30 $(2)/report.log; exit 1; }
	@sed "s/^/$(notdir $(patsubst %/,%,$(2))): /" $(2)/summary.txt
endef

$(R13_BUILD)/report/before/summary.txt: eco/busy_clear/report.tcl $(R13_START).odb
	$(call r13_report,$(R13_START).odb,$(dir $@),)

$(R13_BUILD)/report/after/summary.txt: eco/busy_clear/report.tcl $(R13_BUILD)/final/dpc_cluster.odb
	$(call r13_report,$(R13_BUILD)/final/dpc_cluster.odb,$(dir $@),$(R13_BUILD)/route/nets.txt)

$(R13_BUILD)/report/register_block.png: eco/busy_clear/picture.tcl $(R13_BUILD)/final/dpc_cluster.odb
	@mkdir -p $(dir $@)
	@$(PICTURE_ENV) BUILD_DIR=$(R13_BUILD) R13_CHANGES=$(R13_CHANGES) PICTURE_PNG=$@ \
	    $(OPENROAD) -no_init -exit eco/busy_clear/picture.tcl > $(dir $@)picture.log 2>&1 || \
	    { tail -n 20 $(dir $@)picture.log; exit 1; }
	@grep "^picture" $(dir $@)picture.log

r13-layout: $(R13_BUILD)/gds/dpc_cluster.gds r13-report

# the 1.0 view steps on the final database of 1.3, which the sub-make takes as given;
# views of another layout are removed first, known by the hash of the final DEF and GDS
R13_GIVEN = -o $(R13_BUILD)/final/dpc_cluster.odb -o $(R13_BUILD)/gds/dpc_cluster.gds
r13-views: r13-layout
	@sha256sum $(R13_BUILD)/final/dpc_cluster.def $(R13_BUILD)/gds/dpc_cluster.gds > $(R13_BUILD)/views_layout.sha256
	@cmp -s $(R13_BUILD)/views_layout.sha256 $(R13_BUILD)/views/layout.sha256 || rm -rf $(R13_BUILD)/views
	$(MAKE) views BUILD=$(R13_BUILD) $(R13_GIVEN)
	@cp $(R13_BUILD)/views_layout.sha256 $(R13_BUILD)/views/layout.sha256

r13-check-views: r13-views
	$(MAKE) check-views BUILD=$(R13_BUILD) $(R13_GIVEN)

# the distance rule over the spares that remain, the used ones counted as logic cells,
# and its refusal of a used spare that the layout does not hold
R13_USED := $(shell awk -F'\t' '!/^\#/ && $$2 ~ /^spare_/ { sub("/.*", "", $$2); print $$2 }' $(R13_CHANGES) | sort -u | paste -sd,)
R13_SPARE_ARGS = SPARE_DEF=$(R13_BUILD)/final/dpc_cluster.def SPARE_DIR=$(R13_BUILD)/spare_distance
r13-spare-distance:
	$(MAKE) spare-distance $(R13_SPARE_ARGS) SPARE_USED=$(R13_USED)

r13-spare-distance-bad:
	@if $(MAKE) -s spare-distance $(R13_SPARE_ARGS) SPARE_USED=$(R13_USED),spare_c99_nand2 > $(R13_BUILD)/spare_distance_bad.log 2>&1; then \
	    cat $(R13_BUILD)/spare_distance_bad.log; echo "spare_distance passed with a used spare that is not in the layout"; exit 1; fi
	@grep -q "^FAIL name: spare_c99_nand2 is listed as used" $(R13_BUILD)/spare_distance_bad.log || \
	    { cat $(R13_BUILD)/spare_distance_bad.log; echo "spare_distance failed for another reason"; exit 1; }
	@echo "spare_distance refuses a used spare that is not in the layout"

# the 1.3 netlist proved equal to the 1.3 RTL
r13-equiv: $(R13_SRC)/build/synth/dpc_cluster.v $(R13_BUILD)/final/dpc_cluster.odb
	$(MAKE) -C $(R13_SRC) equiv BUILD=build EQUIV_NETLIST=$(realpath $(R13_BUILD)/final/dpc_cluster.v) THREADS=$(THREADS)

# the committed picture of the rewired spares
doc/busy_clear_spares.png: $(R13_BUILD)/report/register_block.png
	convert $< -resize 640x -colors 64 $@

# the wire surgery on the small cases of tests/cases/wires, each output compared with
# the expected one beside the case; the layers are fixed here, not taken from
# R13_MASKS, because the expected outputs follow from them
R13_CASES := tests/cases/wires
R13_CASE_DIR = $(R13_BUILD)/wires_cases
R13_CASE_PRUNE_LAYERS := M1,V1,M2,V2,M3
R13_CASE_MASKS := M1,V1,M2,V2,M3
R13_CASE_JOG_LAYERS := V1,M2,V2,M3

# $(call r13_run,STEP,ARGUMENTS,LOG)
r13_run = $(R13_WIRES) $(1) $(2) > $(3) 2>&1 || { cat $(3); echo "$(1) failed on a good case, see $(3)"; exit 1; }

# $(call r13_expect_fail,STEP,ARGUMENTS,LOG,MESSAGE,WHAT)
r13_expect_fail = if $(R13_WIRES) $(1) $(2) > $(3) 2>&1; then \
	cat $(3); echo "$(1) passed $(strip $(5))"; exit 1; fi; \
	if grep -qxF "wires: $(strip $(4))" $(3); then echo "$(1) refuses $(strip $(5))"; \
	else cat $(3); echo "$(1) failed on $(strip $(5)) for another reason"; exit 1; fi

# the NETS section of DEF against EXPECTED, blank lines aside, and the rest against INPUT
# $(call r13_same_nets,DEF,EXPECTED,INPUT)
r13_same_nets = { sed -n '/^NETS /,/^END NETS/p' $(1) | diff -B $(2) - && \
	diff <(sed '/^NETS /,/^END NETS/d' $(3)) <(sed '/^NETS /,/^END NETS/d' $(1)); } > $(basename $(1)).diff || \
	{ cat $(basename $(1)).diff; echo "$(1) is not as $(2) has it"; exit 1; }

# a copy of DEF with one edit, which must change it
# $(call r13_edit,SED,DEF,COPY)
r13_edit = sed '$(1)' $(2) > $(3) && ! cmp -s $(2) $(3) || { echo "$(1) changes nothing in $(2)"; exit 1; }

R13_CASE_PRUNE = --input $(R13_CASES)/cut.def --lef $(R13_TECH_LEF) --output $(R13_CASE_DIR)/pruned.def \
	--report $(R13_CASE_DIR)/pruned.tsv
R13_CASE_JOG = n_jog: 'M1 ( 2637 2277 ) ( 2673 * )' touches a pin taken off but is not on an allowed layer
R13_CASE_M4 = wiring changed on M4, outside M1,M2,M3,V1,V2
R13_CASE_CELL = the COMPONENTS section differs, so the change is not metal only

r13-wires-cases:
	@mkdir -p $(R13_CASE_DIR)
	@$(call r13_run,prune,$(R13_CASE_PRUNE) --pins $(R13_CASES)/pins.tsv --layers $(R13_CASE_PRUNE_LAYERS),$(R13_CASE_DIR)/prune.log)
	@$(call r13_same_nets,$(R13_CASE_DIR)/pruned.def,$(R13_CASES)/expected_pruned.nets,$(R13_CASES)/cut.def)
	@diff $(R13_CASES)/expected_pruned.tsv $(R13_CASE_DIR)/pruned.tsv || { echo "the prune report differs"; exit 1; }
	@echo "prune takes the branch to u3/A off n_cut and patches the M2 left at u2/A"
	@grep -qx "prune: n_stub: 4 of 13 statements removed, 6 left as a stub, .*" $(R13_CASE_DIR)/prune.log || \
	    { cat $(R13_CASE_DIR)/prune.log; echo "prune does not report the stub of n_stub"; exit 1; }
	@echo "prune leaves the climb of n_stub to M4 as a stub, reports it and patches the M3 below it"
	@$(call r13_expect_fail,prune,$(R13_CASE_PRUNE) --pins $(R13_CASES)/pins_jog.tsv --layers $(R13_CASE_JOG_LAYERS),\
	    $(R13_CASE_DIR)/prune_jog.log,$(R13_CASE_JOG),an M1 jog on the pin taken off n_jog while M1 may not change)
	@$(call r13_expect_fail,prune,$(R13_CASE_PRUNE) --pins $(R13_CASES)/pins_lost.tsv --layers $(R13_CASE_PRUNE_LAYERS),\
	    $(R13_CASE_DIR)/prune_lost.log,n_cut: a kept pin lost its wires,a kept pin that no wire of n_cut reaches)
	@$(call r13_run,splice,--input $(R13_CASE_DIR)/pruned.def --routed $(R13_CASES)/routed.def \
	    --map $(R13_CASES)/branches.txt --output $(R13_CASE_DIR)/spliced.def,$(R13_CASE_DIR)/splice.log)
	@$(call r13_same_nets,$(R13_CASE_DIR)/spliced.def,$(R13_CASES)/expected_spliced.nets,$(R13_CASES)/cut.def)
	@echo "splice appends the 7 statements of eco_branch_0 to n_jog"
	@$(call r13_expect_fail,splice,--input $(R13_CASE_DIR)/pruned.def --routed $(R13_CASES)/routed.def \
	    --map $(R13_CASES)/branches_missing.txt --output $(R13_CASE_DIR)/spliced_missing.def,\
	    $(R13_CASE_DIR)/splice_missing.log,the routed DEF has no net eco_branch_1,a map that names a net the routed DEF lacks)
	@$(call r13_run,masks,--before $(R13_CASES)/cut.def --after $(R13_CASE_DIR)/spliced.def --lef $(R13_TECH_LEF) \
	    --layers $(R13_CASE_MASKS) --report $(R13_CASE_DIR)/masks.tsv,$(R13_CASE_DIR)/masks.log)
	@diff $(R13_CASES)/expected_masks.tsv $(R13_CASE_DIR)/masks.tsv || { echo "the mask table differs"; exit 1; }
	@echo "masks passes the pruned and spliced case, changed on M1, V1, M2, V2 and M3 only"
	@$(call r13_edit,s/M4 ( 1701 828 ) ( 2385 \* )/M4 ( 1701 828 ) ( 2421 * )/,$(R13_CASE_DIR)/spliced.def,$(R13_CASE_DIR)/m4_moved.def)
	@$(call r13_expect_fail,masks,--before $(R13_CASES)/cut.def --after $(R13_CASE_DIR)/m4_moved.def --lef $(R13_TECH_LEF) \
	    --layers $(R13_CASE_MASKS) --report $(R13_CASE_DIR)/masks_m4.tsv,$(R13_CASE_DIR)/masks_m4.log,$(R13_CASE_M4),\
	    the case with the M4 wire of n_stub lengthened)
	@$(call r13_edit,s/- u9 INVx1_ASAP7_75t_R + PLACED ( 2646 2160 ) N ;/- u9 INVx1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;/,\
	    $(R13_CASE_DIR)/spliced.def,$(R13_CASE_DIR)/cell_moved.def)
	@$(call r13_expect_fail,masks,--before $(R13_CASES)/cut.def --after $(R13_CASE_DIR)/cell_moved.def --lef $(R13_TECH_LEF) \
	    --layers $(R13_CASE_MASKS) --report $(R13_CASE_DIR)/masks_cell.tsv,$(R13_CASE_DIR)/masks_cell.log,$(R13_CASE_CELL),\
	    the case with u9 moved by one site)

# the masks check on the real 1.2 and 1.3 layouts with V2 and M3 taken off the
# allowed masks, which must fail naming exactly those two
R13_MASKS_BAD := M1,V1,M2
R13_MASKS_OUTSIDE = wiring changed on M3,V2, outside M1,M2,V1
r13-masks-bad:
	@for def in $(R13_START).def $(R13_BUILD)/final/dpc_cluster.def; do \
	    test -f $$def || { echo "no file $$def, the masks check cannot run"; exit 1; }; done
	@mkdir -p $(R13_CASE_DIR)
	@$(call r13_expect_fail,masks,--before $(R13_START).def --after $(R13_BUILD)/final/dpc_cluster.def --lef $(R13_TECH_LEF) \
	    --layers $(R13_MASKS_BAD) --report $(R13_CASE_DIR)/masks_bad.tsv,$(R13_CASE_DIR)/masks_bad.log,$(R13_MASKS_OUTSIDE),\
	    the 1.3 layout when only $(R13_MASKS_BAD) may change)
