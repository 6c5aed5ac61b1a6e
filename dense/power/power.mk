# release 3.2, power recovery in the dense tile: the 3.1 copy with the patches of dense/power, laid
# out again from the 3.0 RTL with clock gates inferred at synthesis; content_hash, copy_refresh,
# ECO_PATHS and the 3.0 and 3.1 rules come from the including Makefile, dense/dense.mk and
# dense/margins/margins.mk
D32_BUILD ?= $(BUILD)/release32
D32_SRC := $(D32_BUILD)/src
D32_PATCHES := $(sort $(wildcard dense/power/*.patch))
# pins keep the edge, place and order of 3.1, which took them from the 1.3 layout
D32_MAKE = $(MAKE) -C $(D32_SRC) BUILD=build THREADS=$(THREADS) PIN_DEF=$(abspath $(D30_PIN_DEF))
D32_IN_COPY = cd $(D32_SRC) && BUILD_DIR=build THREADS=$(THREADS)

.PHONY: d32-source d32-synth d32-layout d32-views d32-check-views d32-equiv d32-bumps d32-pins d32-pins-bad \
	d32-trial d32-congestion d32-hold d32-ir-skew d32-ir-maps d32-ir-map-check d32-macros d32-macros-bad \
	d32-port-leaves d32-classes-final

# the 3.1 copy with the patches and its design description
d32-source: $(D32_BUILD)/design.json

$(D32_BUILD)/source.sha256: $(D31_BUILD)/source.sha256 $(D32_PATCHES) FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^))

$(D32_SRC)/build/source.sha256: $(D32_BUILD)/source.sha256 $(D31_SRC)/build/source.sha256
	$(call copy_refresh,$(D31_SRC),$(D32_PATCHES),$(D32_SRC))
	@cp $< $@

$(D32_SRC)/design.json: $(D32_SRC)/build/source.sha256 ;

$(D32_BUILD)/design.json: $(D32_SRC)/design.json
	jq --arg root $(D32_SRC)/ '$(ECO_PATHS)' $< > $@

# synthesis with the gates and every layout stage by the copy's own make, which decides by content
d32-synth: d32-source
	$(D32_MAKE) synth

d32-layout: d32-source r13-layout
	$(D32_MAKE) final gds

d32-views: d32-layout
	$(D32_MAKE) views

d32-check-views: d32-views
	$(D32_MAKE) check-views

# the final netlist proved equal to the 3.0 RTL, with the hints of the synthesis that inferred the gates
d32-equiv: d32-layout
	$(D32_MAKE) equiv EQUIV_NETLIST=$(realpath $(D32_SRC)/build/final/dpc_cluster.v)

# sign-off's supply feed points at the bump offset of 3.1, from the final layout's M9 straps
d32-bumps: d32-layout
	$(D32_IN_COPY) BUMP_SOURCES=$(abspath signoff/dpc_cluster_r31.bumps.toml) \
	    $(PNR_RUN) flow/bump_sources.tcl > build/bump_sources.log 2>&1 || { tail -n 20 build/bump_sources.log; exit 1; }
	@grep -E "^(VDD|VSS):" $(D32_SRC)/build/bump_sources.log

# the abstract keeps the footprint, pins and order of 3.1
d32-pins: d32-views d31-views
	@mkdir -p $(D32_BUILD)
	@$(D31_LEF_CHECK) $(D31_SRC)/build/views/dpc_cluster.lef $(D32_SRC)/build/views/dpc_cluster.lef > $(D32_BUILD)/pins.log; \
	    status=$$?; cat $(D32_BUILD)/pins.log; exit $$status

d32-pins-bad: d32-views d31-views
	@mkdir -p $(D32_BUILD)
	sed 's/^  PIN cmd_chk\[0\]$$/  PIN swap_pin/; s/^  END cmd_chk\[0\]$$/  END swap_pin/; s/^  PIN cmd_chk\[1\]$$/  PIN cmd_chk[0]/; s/^  END cmd_chk\[1\]$$/  END cmd_chk[0]/; s/^  PIN swap_pin$$/  PIN cmd_chk[1]/; s/^  END swap_pin$$/  END cmd_chk[1]/' \
	    $(D32_SRC)/build/views/dpc_cluster.lef > $(D32_BUILD)/swapped_pins.lef
	@cmp -s $(D32_SRC)/build/views/dpc_cluster.lef $(D32_BUILD)/swapped_pins.lef && \
	    { echo "the abstract has no pins cmd_chk[0] and cmd_chk[1] to swap"; exit 1; } || true
	@if $(D31_LEF_CHECK) $(D31_SRC)/build/views/dpc_cluster.lef $(D32_BUILD)/swapped_pins.lef > $(D32_BUILD)/pins_bad.log 2>&1; then \
	    cat $(D32_BUILD)/pins_bad.log; echo "lef_pins passed an abstract with cmd_chk[0] and cmd_chk[1] swapped"; exit 1; fi
	@grep -q "^FAIL the west edge holds its pins in another order" $(D32_BUILD)/pins_bad.log || \
	    { cat $(D32_BUILD)/pins_bad.log; echo "lef_pins failed for another reason"; exit 1; }
	@echo "lef_pins refuses an abstract with cmd_chk[0] and cmd_chk[1] swapped"

# gating settings side by side on the 3.1 floorplan, each synthesized and laid out through the tree
# and routing in a folder of its own; names and settings in trials.txt
d32-trial: d32-source r13-layout
	@while IFS='|' read -r name settings; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    echo "trial $$name: $$settings"; \
	    $(D32_MAKE) --no-print-directory route BUILD=build/trial_$$name $$settings || exit 1; \
	    ( cd $(D32_SRC)/build/trial_$$name && grep -hE "^Note: \[SEQ-011\]" synth/synth.log && \
	      grep -hE "^(wns|tns|congestion)" place/place.log && grep -hE "^(before repair|after repair)" cts/cts.log && \
	      grep -hE "^(global route|detailed route|routed, (slow|fast):)" route/route.log ) || exit 1; \
	    python3 scripts/check_congestion.py --report-only --log $(D32_SRC)/build/trial_$$name/route/route.log $(D31_REGIONS) || exit 1; \
	done < dense/power/trials.txt

# congestion at the bank 2/3 mouth and in the band at the 3.1 check's bars
d32-congestion: d32-layout
	@python3 scripts/check_congestion.py --log $(D32_SRC)/build/route/route.log $(D31_REGIONS)

# sign-off's worst hold at FF in both modes held to 5 ps
D32_SIGNOFF_OUT ?= $(BUILD)/signoff/dpc_cluster_r32

d32-hold:
	@python3 scripts/check_figures.py --report $(D32_SIGNOFF_OUT)/report.json $(D31_HOLD_BARS)

# setup and hold with the 1.25 times drop of the gated IR load on every path at SS and FF in both
# modes, at least 0
D32_IR_SKEW_LOGS = func_SS=$(D32_SRC)/build/ir_skew/SS.log func_FF=$(D32_SRC)/build/ir_skew/FF.log \
	shift_SS=$(D32_SRC)/build/ir_skew_shift/SS.log shift_FF=$(D32_SRC)/build/ir_skew_shift/FF.log

d32-ir-skew:
	$(D32_MAKE) ir-skew IR_VIRUS_DIR=build/ir_virus_gated
	$(D32_MAKE) ir-skew IR_VIRUS_DIR=build/ir_virus_gated CHECK_SDC=constraints/shift.sdc IR_SKEW_DIR=build/ir_skew_shift
	@python3 scripts/check_ir_skew.py $(addprefix --log ,$(D32_IR_SKEW_LOGS)) --min-slack 0

# the maps of 3.2 from the copy's IR run on the gated load, and their check against the 3.2 layout
D32_RUN ?= R36
D32_MAP = python3 scripts/ir_map.py --def $(D32_SRC)/build/final/dpc_cluster.def $(addprefix --lef ,$(IR_MACRO_LEFS)) \
	--convert $(CONVERT) --layout "release 3.2, dense tile" --run "$(D32_RUN)"

d32-ir-maps:
	$(D32_MAP) --pixel 0.25 --title "VDD, $(IR_MAP_TITLE)" --out doc/dense_power_ir_vdd.png VDD=$(D32_SRC)/build/ir_virus_gated/VDD.voltage.csv
	$(D32_MAP) --pixel 0.25 --title "VSS, $(IR_MAP_TITLE)" --out doc/dense_power_ir_vss.png VSS=$(D32_SRC)/build/ir_virus_gated/VSS.voltage.csv

d32-ir-map-check:
	@$(MAKE) --no-print-directory ir-map-check IR_MAP_CHECK_MAPS="doc/dense_power_ir_vdd.png doc/dense_power_ir_vss.png" \
	    IR_MAP_CHECK_DEF=$(D32_SRC)/build/final/dpc_cluster.def IR_MAP_CHECK_VOLTAGES=$(D32_SRC)/build/ir_virus_gated

# the macro row, the scale pair and the keep-out in their 3.1 places
d32-macros: d32-layout d31-layout
	@$(D31_MACRO_CHECK) $(D31_SRC)/build/final/dpc_cluster.def $(D32_SRC)/build/final/dpc_cluster.def

# port registers by clock leaf and the reference register on the final databases of 3.1 and 3.2
d32-port-leaves: d32-layout d31-layout
	@$(D32_IN_COPY) LEAVES_DB=$(abspath $(D31_SRC)/build/final/dpc_cluster.odb) \
	    LEAVES_SPEF=$(abspath $(D31_SRC)/build/final/dpc_cluster.spef) $(PNR_RUN) flow/port_leaves.tcl \
	    > build/port_leaves_r31.log 2>&1 || { tail -n 20 build/port_leaves_r31.log; exit 1; }
	@$(D32_IN_COPY) $(PNR_RUN) flow/port_leaves.tcl > build/port_leaves.log 2>&1 || { tail -n 20 build/port_leaves.log; exit 1; }
	@echo "3.1:"; grep -vE "^(read|\[|database|parasitics| )" $(D32_SRC)/build/port_leaves_r31.log | tail -n 25
	@echo "3.2:"; grep -vE "^(read|\[|database|parasitics| )" $(D32_SRC)/build/port_leaves.log | tail -n 25

# the worst path of each class on the final database, with its extracted parasitics
d32-classes-final: d32-layout
	@cd $(D32_SRC) && CLASS_STAGE=final CLASS_REPORT=build/classes_final.txt BUILD_DIR=build THREADS=$(THREADS) \
	    $(PNR_RUN) flow/path_classes.tcl > build/classes_final.log 2>&1 || \
	    { tail -n 20 build/classes_final.log; echo "classes of final failed"; exit 1; }; cat build/classes_final.txt

# the layout picture for the records, from the final stage's picture
doc/dense_power_layout.png: $(D32_SRC)/build/final/dpc_cluster.png
	convert $< -resize 640x $@
