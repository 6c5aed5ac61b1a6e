# FLOW_HOME comes from the including Makefile
BUILD ?= build

SPARE_DEF ?= $(BUILD)/release12/final/dpc_cluster.def
SPARE_MAX_EXTENT ?= 8
SPARE_KINDS ?= sdfh_0,sdfh_1,dffr,nand2,nor2,aoi22,oai22,ao22,xor2,xnor2,inv_x1,inv_x4,buf_x2,buf_x4,tiehi,tielo
SPARE_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef)
SPARE_DIR ?= $(BUILD)/release12/spare_distance
SPARE_BAD_DIR ?= $(SPARE_DIR)/bad
SPARE_CASES ?= tests/cases/spare_distance
SPARE_CASE_KINDS ?= nand2,inv_x1,dffr,tielo
SPARE_MOVE_UM ?= 30
# spares that a metal change wired into the logic, which then count as logic cells
SPARE_USED ?=

spare_comma := ,
SPARE_KIND_LIST = $(subst $(spare_comma), ,$(SPARE_KINDS))

# $(call spare_check,DEF,KINDS[,TABLE])
spare_check = python3 scripts/spare_distance.py --def $(1) $(addprefix --lef ,$(SPARE_LEFS)) \
	--max-distance $(SPARE_MAX_DISTANCE) --max-extent $(SPARE_MAX_EXTENT) --kinds $(2) $(if $(3),--out $(3)) \
	$(if $(SPARE_USED),--used $(SPARE_USED))

# a copy of a DEF without the components that PATTERN matches, its count of
# components lowered to match
# $(call spare_drop,PATTERN,DEF,COPY)
spare_drop = awk -v pattern="$(1)" \
	'/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	NR == FNR { if (inside && $$1 == "-" && $$2 ~ pattern) dropped++; next } \
	/^COMPONENTS / { if (!dropped) exit 1; $$2 -= dropped } \
	inside && $$1 == "-" && $$2 ~ pattern { next } { print }' $(2) $(2) > $(3)

# a copy of a DEF with component NAME moved by UM in x
# $(call spare_move,NAME,UM,DEF,COPY)
spare_move = awk -v name="$(1)" -v distance="$(2)" \
	'/^UNITS DISTANCE MICRONS / { units = $$4 } /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	inside && $$1 == "-" && $$2 == name { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += distance * units; moved++; break } } \
	{ print } END { exit moved != 1 }' $(3) > $(4)

# input faults, which must not be the reason that a bad copy of the layout fails
SPARE_INPUT_FAULT = ^FAIL (read|unparsed|master|unplaced|name|no spare|kinds):

# $(call spare_expect_fail,DEF,KINDS,LOG,PATTERN,WHAT[,UNWANTED])
spare_expect_fail = if $(call spare_check,$(1),$(2)) > $(3) 2>&1; then \
	cat $(3); echo "spare_distance passed $(strip $(5))"; exit 1; fi; \
	if grep -qE "$(4)" $(3) $(if $(6),&& ! grep -qE "$(6)" $(3)); then \
	grep -E "^FAIL" $(3) | head -n 3; echo "spare_distance refuses $(strip $(5))"; \
	else cat $(3); echo "spare_distance failed on $(strip $(5)) for another reason"; exit 1; fi

.PHONY: spare-distance spare-distance-bad spare-distance-cases

spare_need_def = test -f $(SPARE_DEF) || { echo "FAIL no file $(SPARE_DEF), the final DEF with the spares"; exit 1; }

spare-distance:
	@$(spare_need_def)
	@mkdir -p $(SPARE_DIR)
	@$(call spare_check,$(SPARE_DEF),$(SPARE_KINDS),$(SPARE_DIR)/clusters.tsv) > $(SPARE_DIR)/summary.txt; \
	    status=$$?; cat $(SPARE_DIR)/summary.txt; exit $$status

# copies of the layout without the cluster that serves the most logic cells,
# with one spare moved out of its cluster and with one kind missing from a
# cluster, each failing for its own reason, then the committed cases
spare-distance-bad:
	@$(spare_need_def)
	@mkdir -p $(SPARE_BAD_DIR)
	@$(call spare_check,$(SPARE_DEF),$(SPARE_KINDS),$(SPARE_BAD_DIR)/clusters.tsv) > $(SPARE_BAD_DIR)/base.log || \
	    { cat $(SPARE_BAD_DIR)/base.log; echo "FAIL $(SPARE_DEF) fails the check itself, so the bad copies show nothing"; exit 1; }
	@head -n 1 $(SPARE_BAD_DIR)/base.log
	@busiest=$$(awk -F'\t' 'NR > 1 && $$7 > most { most = $$7; name = $$1 } END { print name }' $(SPARE_BAD_DIR)/clusters.tsv); \
	first=$$(awk -F'\t' 'NR == 2 { print $$1 }' $(SPARE_BAD_DIR)/clusters.tsv); \
	kind=$(firstword $(SPARE_KIND_LIST)); \
	last=$(lastword $(SPARE_KIND_LIST)); \
	echo "spare_distance cases: without $$busiest, spare_$${first}_$$last moved $(SPARE_MOVE_UM) um, $$first without $$kind"; \
	$(call spare_drop,^spare_$${busiest}_,$(SPARE_DEF),$(SPARE_BAD_DIR)/no_cluster.def) || \
	    { echo "FAIL no component of cluster $$busiest in $(SPARE_DEF)"; exit 1; }; \
	$(call spare_move,spare_$${first}_$$last,$(SPARE_MOVE_UM),$(SPARE_DEF),$(SPARE_BAD_DIR)/moved.def) || \
	    { echo "FAIL spare_$${first}_$$last is not exactly once in $(SPARE_DEF)"; exit 1; }; \
	$(call spare_drop,^spare_$${first}_$${kind}$$,$(SPARE_DEF),$(SPARE_BAD_DIR)/no_kind.def) || \
	    { echo "FAIL no spare_$${first}_$$kind in $(SPARE_DEF)"; exit 1; }
	@$(call spare_expect_fail,$(SPARE_BAD_DIR)/no_cluster.def,$(SPARE_KINDS),$(SPARE_BAD_DIR)/no_cluster.log,^FAIL distance:,\
	    the layout without its busiest cluster,$(SPARE_INPUT_FAULT))
	@$(call spare_expect_fail,$(SPARE_BAD_DIR)/moved.def,$(SPARE_KINDS),$(SPARE_BAD_DIR)/moved.log,^FAIL extent:,\
	    a spare moved $(SPARE_MOVE_UM) um out of its cluster,$(SPARE_INPUT_FAULT))
	@$(call spare_expect_fail,$(SPARE_BAD_DIR)/no_kind.def,$(SPARE_KINDS),$(SPARE_BAD_DIR)/no_kind.log,^FAIL cluster c[0-9]+ lacks kind,\
	    a cluster without one kind,$(SPARE_INPUT_FAULT))
	@$(call spare_expect_fail,$(SPARE_CASES)/no_spare.def,$(SPARE_CASE_KINDS),$(SPARE_BAD_DIR)/no_spare.log,^FAIL no spare:,a layout without spares)
	@$(call spare_expect_fail,$(SPARE_CASES)/unparsed.def,$(SPARE_CASE_KINDS),$(SPARE_BAD_DIR)/unparsed.log,^FAIL unparsed:,an unparsed component)

# the small committed layouts, one good and the rest bad
spare-distance-cases:
	@mkdir -p $(SPARE_DIR)/cases
	@$(call spare_check,$(SPARE_CASES)/good.def,$(SPARE_CASE_KINDS)) > $(SPARE_DIR)/cases/good.log; \
	    status=$$?; cat $(SPARE_DIR)/cases/good.log; exit $$status
	@$(call spare_expect_fail,$(SPARE_CASES)/no_spare.def,$(SPARE_CASE_KINDS),$(SPARE_DIR)/cases/no_spare.log,^FAIL no spare:,a layout without spares)
	@$(call spare_expect_fail,$(SPARE_CASES)/unparsed.def,$(SPARE_CASE_KINDS),$(SPARE_DIR)/cases/unparsed.log,^FAIL unparsed:,an unparsed component)
	@$(call spare_expect_fail,$(SPARE_CASES)/bad_name.def,$(SPARE_CASE_KINDS),$(SPARE_DIR)/cases/bad_name.log,^FAIL name:,a spare name that does not parse)
	@$(call spare_expect_fail,$(SPARE_CASES)/unknown_master.def,$(SPARE_CASE_KINDS),$(SPARE_DIR)/cases/unknown_master.log,^FAIL master:,a master without a LEF size)
