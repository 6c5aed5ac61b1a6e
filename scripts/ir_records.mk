# IR_LAYOUT, IR_VIRUS_DIR, IR_MACRO_LEFS, IR_MAP and IR_MAP_TITLE come from scripts/ir.mk
NGSPICE ?= ngspice

.PHONY: ir-breakdown ir-breakdown-bad ir-share ir-share-releases ir-share-bad ir-map-check ir-map-check-bad dense-ir-maps \
	dense-ir-map-check

# drop by layer at the hot places, the macros and the points given as NAME=X,Y,
# from SPICE decks of the same IR run solved again
IR_BREAKDOWN_DIR ?= $(BUILD)/ir_breakdown
IR_BREAKDOWN_POINTS ?=
IR_BREAKDOWN_TOLERANCE ?= 0.05
IR_BREAKDOWN_REPORT = python3 scripts/ir_breakdown.py report --summary $(IR_VIRUS_DIR)/summary.txt \
	--macro-bound $(IR_VIRUS_DIR)/macro_bound.txt --def $(IR_LAYOUT).def $(addprefix --lef ,$(IR_MACRO_LEFS)) \
	--tolerance $(IR_BREAKDOWN_TOLERANCE)

ir-breakdown:
	@for file in power.tsv sources.tsv VDD.voltage.csv VSS.voltage.csv summary.txt macro_bound.txt; do \
	    [ -f $(IR_VIRUS_DIR)/$$file ] || { echo "FAIL no $(IR_VIRUS_DIR)/$$file: run make ir-virus and ir-macro-bound first"; exit 1; }; \
	done
	@mkdir -p $(IR_BREAKDOWN_DIR)
	@cp $(IR_VIRUS_DIR)/power.tsv $(IR_VIRUS_DIR)/sources.tsv $(IR_BREAKDOWN_DIR)/
	@IR_SPICE=1 IR_DB=$(IR_LAYOUT).odb IR_DIR=$(IR_BREAKDOWN_DIR) THREADS=$(THREADS) $(PNR_RUN) scripts/ir_virus.tcl \
	    > $(IR_BREAKDOWN_DIR)/ir_virus.log 2>&1 || \
	    { grep "^FAIL" $(IR_BREAKDOWN_DIR)/ir_virus.log || tail -n 20 $(IR_BREAKDOWN_DIR)/ir_virus.log; \
	      echo "FAIL IR run with SPICE decks, see $(IR_BREAKDOWN_DIR)/ir_virus.log"; exit 1; }
	@for rail in VDD VSS; do \
	    cmp -s $(IR_BREAKDOWN_DIR)/$$rail.voltage.csv $(IR_VIRUS_DIR)/$$rail.voltage.csv || \
	        { echo "FAIL $$rail: the run with SPICE decks solved other voltages than $(IR_VIRUS_DIR)"; exit 1; }; \
	done
	@echo "ir_breakdown: the run with SPICE decks gave the voltages of $(IR_VIRUS_DIR) byte for byte"
	@for rail in VDD VSS; do \
	    python3 scripts/ir_breakdown.py solve --deck $(IR_BREAKDOWN_DIR)/$$rail.sp --raw $(IR_BREAKDOWN_DIR)/$$rail.raw \
	        --ngspice $(NGSPICE) || exit 1; \
	done
	@$(IR_BREAKDOWN_REPORT) --run $(IR_BREAKDOWN_DIR) $(addprefix --point ,$(IR_BREAKDOWN_POINTS)) \
	    --tsv $(IR_BREAKDOWN_DIR)/breakdown.tsv | tee $(IR_BREAKDOWN_DIR)/breakdown.txt

# solved pin voltages that differ from the router's, or voltages of the other
# rail's pins, must be refused; the solved decks of make ir-breakdown are reused
IR_BREAKDOWN_BAD = $(IR_BREAKDOWN_DIR)/bad

ir-breakdown-bad:
	@for rail in VDD VSS; do [ -f $(IR_BREAKDOWN_DIR)/$$rail.raw ] || \
	    { echo "FAIL no $(IR_BREAKDOWN_DIR)/$$rail.raw: run make ir-breakdown first"; exit 1; }; done
	@rm -rf $(IR_BREAKDOWN_BAD) && mkdir -p $(IR_BREAKDOWN_BAD)/shifted $(IR_BREAKDOWN_BAD)/swapped
	@for rail in VDD VSS; do \
	    ln -s $(abspath $(IR_BREAKDOWN_DIR))/$$rail.raw $(IR_BREAKDOWN_BAD)/shifted/$$rail.raw; \
	    ln -s $(abspath $(IR_BREAKDOWN_DIR))/$$rail.raw $(IR_BREAKDOWN_BAD)/swapped/$$rail.raw; \
	done
	@ln -s $(abspath $(IR_BREAKDOWN_DIR))/VSS.voltage.csv $(IR_BREAKDOWN_BAD)/shifted/VSS.voltage.csv
	@awk -F, -v OFS=, 'NR == FNR { if (FNR > 1) shift[$$1] = $$2; next } \
	    { name = $$1; gsub(/\\/, "", name) } \
	    FNR > 1 && name in shift { $$6 = sprintf("%.6f", $$6 - shift[name] / 1000); found[name] } { print } \
	    END { for (name in shift) if (!(name in found)) { print "FAIL no pin of " name > "/dev/stderr"; exit 1 } }' \
	    tests/cases/ir_records/voltage_shift.csv $(IR_BREAKDOWN_DIR)/VDD.voltage.csv > $(IR_BREAKDOWN_BAD)/shifted/VDD.voltage.csv
	@if $(IR_BREAKDOWN_REPORT) --run $(IR_BREAKDOWN_BAD)/shifted > $(IR_BREAKDOWN_BAD)/shifted.log 2>&1; then \
	    echo "ir_breakdown passed pin voltages shifted by tests/cases/ir_records/voltage_shift.csv"; exit 1; fi
	@grep -qE "^FAIL VDD: 2 pin voltages differ from the router's by more than" $(IR_BREAKDOWN_BAD)/shifted.log || \
	    { tail -n 5 $(IR_BREAKDOWN_BAD)/shifted.log; echo "ir_breakdown failed on the shifted voltages for another reason"; exit 1; }
	@grep "^FAIL" $(IR_BREAKDOWN_BAD)/shifted.log
	@echo "ir_breakdown refuses a solution that differs from the router's by more than $(IR_BREAKDOWN_TOLERANCE) mV"
	@ln -s $(abspath $(IR_BREAKDOWN_DIR))/VSS.voltage.csv $(IR_BREAKDOWN_BAD)/swapped/VDD.voltage.csv
	@ln -s $(abspath $(IR_BREAKDOWN_DIR))/VDD.voltage.csv $(IR_BREAKDOWN_BAD)/swapped/VSS.voltage.csv
	@if $(IR_BREAKDOWN_REPORT) --run $(IR_BREAKDOWN_BAD)/swapped > $(IR_BREAKDOWN_BAD)/swapped.log 2>&1; then \
	    echo "ir_breakdown passed the voltage files of the two rails swapped"; exit 1; fi
	@grep -qE "^FAIL VDD: only [0-9.]+% of the router's pins match a pin node" $(IR_BREAKDOWN_BAD)/swapped.log || \
	    { tail -n 5 $(IR_BREAKDOWN_BAD)/swapped.log; echo "ir_breakdown failed on the swapped rails for another reason"; exit 1; }
	@grep "^FAIL" $(IR_BREAKDOWN_BAD)/swapped.log
	@echo "ir_breakdown refuses voltage files whose pins are not those of the solution"

# share of the IR budget left to the chip: the release 3.1 targets are
# IR_SHARE_BARS='$(IR_SHARE_BARS_31)'; without bars c is only reported
IR_SHARE_BARS ?=
IR_SHARE_BARS_31 = --drop-bar 2.5 --bound-bar 2.5 --clock-bar 1.5 --share-bar 0.5
IR_SHARE_NAME ?= $(IR_VIRUS_DIR)

ir-share:
	@python3 scripts/ir_share.py --run "$(IR_SHARE_NAME)=$(IR_VIRUS_DIR)" $(IR_SHARE_BARS)

# every release in the build folder of make signoff
IR_RELEASE_BUILD ?= $(BUILD)
IR_SHARE_RELEASES = 1.0=$(IR_RELEASE_BUILD)/ir_virus 1.1=$(IR_RELEASE_BUILD)/release11/ir_virus \
	1.2=$(IR_RELEASE_BUILD)/release12/ir_virus 1.3=$(IR_RELEASE_BUILD)/release13/ir_virus \
	2.0=$(IR_RELEASE_BUILD)/release20/src/build/ir_virus 3.0=$(IR_RELEASE_BUILD)/release30/src/build/ir_virus \
	3.1=$(IR_RELEASE_BUILD)/release31/src/build/ir_virus 3.2=$(IR_RELEASE_BUILD)/release32/src/build/ir_virus_gated

ir-share-releases:
	@python3 scripts/ir_share.py $(addprefix --run ,$(IR_SHARE_RELEASES)) $(IR_SHARE_BARS)

IR_SHARE_CASES = tests/cases/ir_records
IR_SHARE_BAD_DIR ?= $(BUILD)/ir_share_bad

ir-share-bad:
	@mkdir -p $(IR_SHARE_BAD_DIR)
	@python3 scripts/ir_share.py --run 1.3=$(IR_SHARE_CASES)/summary_r13.txt,$(IR_SHARE_CASES)/macro_bound_r13.txt \
	    $(IR_SHARE_BARS_31) > $(IR_SHARE_BAD_DIR)/good.log 2>&1 || \
	    { cat $(IR_SHARE_BAD_DIR)/good.log; echo "ir_share failed the 1.3 lines, which meet the 3.1 bars"; exit 1; }
	@grep "^ir_share: pass" $(IR_SHARE_BAD_DIR)/good.log
	@if python3 scripts/ir_share.py --run no_clock=$(IR_SHARE_CASES)/summary_no_clock.txt,$(IR_SHARE_CASES)/macro_bound_r13.txt \
	    $(IR_SHARE_BARS_31) > $(IR_SHARE_BAD_DIR)/no_clock.log 2>&1; then \
	    echo "ir_share passed a summary without its VDD clock-cell line"; exit 1; fi
	@grep -qE "^FAIL .* has no line of the VDD worst clock cell" $(IR_SHARE_BAD_DIR)/no_clock.log || \
	    { cat $(IR_SHARE_BAD_DIR)/no_clock.log; echo "ir_share failed the summary without a clock-cell line for another reason"; exit 1; }
	@grep "^FAIL" $(IR_SHARE_BAD_DIR)/no_clock.log
	@echo "ir_share refuses a summary without its clock-cell line"
	@if python3 scripts/ir_share.py --run drop_over=$(IR_SHARE_CASES)/summary_drop_over.txt,$(IR_SHARE_CASES)/macro_bound_r13.txt \
	    $(IR_SHARE_BARS_31) > $(IR_SHARE_BAD_DIR)/drop_over.log 2>&1; then \
	    echo "ir_share passed a VDD drop of 2.55% against the bar of 2.5%"; exit 1; fi
	@grep -qE "^FAIL drop_over VDD: worst drop 2.55% is over the bar of 2.5%" $(IR_SHARE_BAD_DIR)/drop_over.log || \
	    { cat $(IR_SHARE_BAD_DIR)/drop_over.log; echo "ir_share failed the drop over its bar for another reason"; exit 1; }
	@grep "^FAIL" $(IR_SHARE_BAD_DIR)/drop_over.log
	@echo "ir_share refuses a drop over its bar"

# the maps of make ir-maps name their layout and run, and record the hashes
# of the DEF and voltages they were drawn from
IR_MAPS_LAYOUT ?= release 1.0
IR_MAPS_RUN ?= R28
IR_MAP += --layout "$(IR_MAPS_LAYOUT)" --run "$(IR_MAPS_RUN)"

# maps checked against a layout: each rail that a map records must have its
# voltage file in IR_MAP_CHECK_VOLTAGES
IR_MAP_CHECK_MAPS ?= doc/ir_vdd.png doc/ir_vss.png doc/ir_small.png
IR_MAP_CHECK_DEF ?= $(IR_LAYOUT).def
IR_MAP_CHECK_VOLTAGES ?= $(IR_VIRUS_DIR)

ir-map-check:
	@failed=0; for map in $(IR_MAP_CHECK_MAPS); do \
	    python3 scripts/check_ir_map.py --map $$map --def $(IR_MAP_CHECK_DEF) --voltages $(IR_MAP_CHECK_VOLTAGES) || failed=1; \
	done; [ $$failed -eq 0 ]

# the 1.0 map must be refused against the 3.0 layout
IR_MAP_BAD_DEF ?= $(IR_DENSE_BUILD)/final/dpc_cluster.def
IR_MAP_BAD_DIR ?= $(BUILD)/ir_map_bad

ir-map-check-bad:
	@mkdir -p $(IR_MAP_BAD_DIR)
	@if python3 scripts/check_ir_map.py --map doc/ir_vdd.png --def $(IR_MAP_BAD_DEF) \
	    VDD=$(IR_DENSE_BUILD)/ir_virus/VDD.voltage.csv > $(IR_MAP_BAD_DIR)/ir_vdd.log 2>&1; then \
	    echo "check_ir_map passed doc/ir_vdd.png against $(IR_MAP_BAD_DEF)"; exit 1; fi
	@grep -qE "^FAIL doc/ir_vdd.png was drawn from a DEF of sha256" $(IR_MAP_BAD_DIR)/ir_vdd.log || \
	    { cat $(IR_MAP_BAD_DIR)/ir_vdd.log; echo "check_ir_map failed doc/ir_vdd.png for another reason"; exit 1; }
	@grep "^FAIL" $(IR_MAP_BAD_DIR)/ir_vdd.log
	@echo "check_ir_map refuses doc/ir_vdd.png against the 3.0 layout"

# the 3.0 maps, from the dense copy's IR run
IR_DENSE_BUILD ?= $(BUILD)/release30/src/build
IR_DENSE_LAYOUT ?= release 3.0, dense tile
IR_DENSE_RUN ?= R28
IR_DENSE_MAP = python3 scripts/ir_map.py --def $(IR_DENSE_BUILD)/final/dpc_cluster.def $(addprefix --lef ,$(IR_MACRO_LEFS)) \
	--convert $(CONVERT) --layout "$(IR_DENSE_LAYOUT)" --run "$(IR_DENSE_RUN)"

dense-ir-maps: doc/dense_ir_vdd.png doc/dense_ir_vss.png

doc/dense_ir_vdd.png: $(IR_DENSE_BUILD)/ir_virus/VDD.voltage.csv $(IR_DENSE_BUILD)/final/dpc_cluster.def scripts/ir_map.py
	$(IR_DENSE_MAP) --pixel 0.25 --title "VDD, $(IR_MAP_TITLE)" --out $@ VDD=$<

doc/dense_ir_vss.png: $(IR_DENSE_BUILD)/ir_virus/VSS.voltage.csv $(IR_DENSE_BUILD)/final/dpc_cluster.def scripts/ir_map.py
	$(IR_DENSE_MAP) --pixel 0.25 --title "VSS, $(IR_MAP_TITLE)" --out $@ VSS=$<

$(IR_DENSE_BUILD)/ir_virus/%.voltage.csv:
	@echo "FAIL no $@: run the 3.0 build and its IR run (make signoff) first"; exit 1

# the 3.0 maps must pass against their own layout and be refused against 1.3's
IR_DENSE_CHECK_OTHER_DEF ?= $(BUILD)/release13/final/dpc_cluster.def

dense-ir-map-check:
	@$(MAKE) --no-print-directory ir-map-check IR_MAP_CHECK_MAPS="doc/dense_ir_vdd.png doc/dense_ir_vss.png" \
	    IR_MAP_CHECK_DEF=$(IR_DENSE_BUILD)/final/dpc_cluster.def IR_MAP_CHECK_VOLTAGES=$(IR_DENSE_BUILD)/ir_virus
	@mkdir -p $(IR_MAP_BAD_DIR)
	@if python3 scripts/check_ir_map.py --map doc/dense_ir_vdd.png --def $(IR_DENSE_CHECK_OTHER_DEF) \
	    --voltages $(IR_DENSE_BUILD)/ir_virus > $(IR_MAP_BAD_DIR)/dense_other.log 2>&1; then \
	    echo "check_ir_map passed doc/dense_ir_vdd.png against $(IR_DENSE_CHECK_OTHER_DEF)"; exit 1; fi
	@grep -qE "^FAIL doc/dense_ir_vdd.png was drawn from a DEF of sha256" $(IR_MAP_BAD_DIR)/dense_other.log || \
	    { cat $(IR_MAP_BAD_DIR)/dense_other.log; echo "check_ir_map failed doc/dense_ir_vdd.png for another reason"; exit 1; }
	@grep "^FAIL" $(IR_MAP_BAD_DIR)/dense_other.log
	@echo "check_ir_map refuses doc/dense_ir_vdd.png against $(IR_DENSE_CHECK_OTHER_DEF)"
