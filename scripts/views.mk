# PNR_RUN comes from the including Makefile, VIEW_DIR, VIEW_CASES, VIEW_FILES and
# the rules of the views from flow/backend.mk
BUILD ?= build
THREADS ?= 4
VIEW_DIR ?= $(BUILD)/views
VIEW_CHECK_DIR ?= $(VIEW_DIR)/checks
VIEW_SCRATCH ?= $(BUILD)/h_views
FINAL_NETLIST ?= $(BUILD)/final/dpc_cluster.v
FINAL_SPEF ?= $(BUILD)/final/dpc_cluster.spef
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
# width and height of a tile other than the specification's, for the abstract's check
VIEW_OUTLINE ?=

# $(call views_tcl,SCRIPT,SETTINGS,LOG): a check script in the router, its log kept
views_tcl = env $(2) THREADS=$(THREADS) $(PNR_RUN) scripts/$(1) > $(3) 2>&1

# $(call views_refused,LOG,WHAT,PATTERN): the check failed, and each FAIL line matches the pattern
define views_refused
	@grep -q "^FAIL" $(1) && ! grep "^FAIL" $(1) | grep -v -E "$(3)" | grep -q . || \
	    { tail -n 20 $(1); echo "$(2) failed for another reason"; exit 1; }
	@grep "^FAIL" $(1) | head -n 5
endef

.PHONY: check-views check-views-bad check-views-sdc check-views-sdc-bad check-views-lib check-views-lib-bad \
	check-views-lef check-views-lef-bad

check-views: check-views-sdc check-views-lib check-views-lef
check-views-bad: check-views-sdc-bad check-views-lib-bad check-views-lef-bad

# each hand-off SDC alone against the flow's own timing of its mode and corner
check-views-sdc: $(VIEW_FILES)
	@mkdir -p $(VIEW_CHECK_DIR)
	@failed=0; \
	for case in $(VIEW_CASES); do \
	    mode=$${case%_*}; corner=$${case#*_}; \
	    flow_sdc=$(FUNC_SDC); [ $$mode = shift ] && flow_sdc=$(SHIFT_SDC); \
	    settings="CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_FIGURES=$(VIEW_CHECK_DIR)/sdc_$$case.flow"; \
	    $(call views_tcl,check_views_sdc.tcl,$$settings CHECK_ROLE=reference CHECK_NETLIST=$(FINAL_NETLIST) \
	        CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$$flow_sdc,$(VIEW_CHECK_DIR)/sdc_$${case}_flow.log) && \
	    $(call views_tcl,check_views_sdc.tcl,$$settings CHECK_ROLE=readback CHECK_NETLIST=$(VIEW_DIR)/dpc_cluster.v \
	        CHECK_SPEF=$(VIEW_DIR)/dpc_cluster_$$corner.spef CHECK_SDC=$(VIEW_DIR)/dpc_cluster_$$case.sdc,$(VIEW_CHECK_DIR)/sdc_$$case.log) || \
	        failed=1; \
	    grep -h -E "^(reference|readback|ok|FAIL|check_views_sdc)" $(VIEW_CHECK_DIR)/sdc_$${case}_flow.log $(VIEW_CHECK_DIR)/sdc_$$case.log || \
	        { tail -n 20 $(VIEW_CHECK_DIR)/sdc_$$case.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

# the function SDC at SS without the setup output delay of scan_out[0] must fail
check-views-sdc-bad: $(VIEW_FILES)
	@mkdir -p $(VIEW_SCRATCH)/bad
	python3 scripts/check_views_bad.py sdc $(VIEW_DIR)/dpc_cluster_func_SS.sdc $(VIEW_SCRATCH)/bad/dpc_cluster_func_SS.sdc \
	    --port 'scan_out[0]' --side max
	@$(call views_tcl,check_views_sdc.tcl,CHECK_MODE=func CHECK_CORNER=SS CHECK_FIGURES=$(VIEW_SCRATCH)/bad/sdc_func_SS.flow \
	    CHECK_ROLE=reference CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(FUNC_SDC),$(VIEW_SCRATCH)/bad/sdc_flow.log) || \
	    { tail -n 20 $(VIEW_SCRATCH)/bad/sdc_flow.log; echo "check_views_sdc could not time the flow's constraints"; exit 1; }
	@if $(call views_tcl,check_views_sdc.tcl,CHECK_MODE=func CHECK_CORNER=SS CHECK_FIGURES=$(VIEW_SCRATCH)/bad/sdc_func_SS.flow \
	    CHECK_ROLE=readback CHECK_NETLIST=$(VIEW_DIR)/dpc_cluster.v CHECK_SPEF=$(VIEW_DIR)/dpc_cluster_SS.spef \
	    CHECK_SDC=$(VIEW_SCRATCH)/bad/dpc_cluster_func_SS.sdc,$(VIEW_SCRATCH)/bad/sdc.log); then \
	    cat $(VIEW_SCRATCH)/bad/sdc.log; echo "check_views_sdc passed an SDC without a port delay"; exit 1; fi
	@grep -q "^FAIL 1 unconstrained endpoints" $(VIEW_SCRATCH)/bad/sdc.log && \
	    grep -q "^FAIL port scan_out\[0\], max: slack none" $(VIEW_SCRATCH)/bad/sdc.log || \
	    { tail -n 20 $(VIEW_SCRATCH)/bad/sdc.log; echo "check_views_sdc failed for another reason"; exit 1; }
	$(call views_refused,$(VIEW_SCRATCH)/bad/sdc.log,check_views_sdc,unconstrained endpoints|port scan_out\[0\])
	@echo "check_views_sdc refuses $(VIEW_SCRATCH)/bad/dpc_cluster_func_SS.sdc"

# each timing model against the flat timing of its mode and corner
check-views-lib: $(VIEW_FILES)
	@mkdir -p $(VIEW_CHECK_DIR)
	@failed=0; \
	for case in $(VIEW_CASES); do \
	    mode=$${case%_*}; corner=$${case#*_}; \
	    settings="CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_FIGURES=$(VIEW_CHECK_DIR)/lib_$$case/flat.txt \
	        CHECK_SDC=$(VIEW_DIR)/work/dpc_cluster_$$case.sdc CHECK_NETLIST=$(VIEW_DIR)/dpc_cluster.v"; \
	    mkdir -p $(VIEW_CHECK_DIR)/lib_$$case; \
	    $(call views_tcl,check_views_lib.tcl,$$settings CHECK_ROLE=flat CHECK_SPEF=$(VIEW_DIR)/dpc_cluster_$$corner.spef,$(VIEW_CHECK_DIR)/lib_$${case}_flat.log) && \
	    $(call views_tcl,check_views_lib.tcl,$$settings CHECK_ROLE=model CHECK_LIBERTY=$(VIEW_DIR)/dpc_cluster_$$case.lib,$(VIEW_CHECK_DIR)/lib_$$case.log) || \
	        failed=1; \
	    grep -h -E "^(flat|model|arcs|FAIL|check_views_lib)" $(VIEW_CHECK_DIR)/lib_$${case}_flat.log $(VIEW_CHECK_DIR)/lib_$$case.log | head -n 12 || \
	        { tail -n 20 $(VIEW_CHECK_DIR)/lib_$$case.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

# the function model at SS with the setup arc of cmd_valid 10 ps later must fail
check-views-lib-bad: $(VIEW_FILES)
	@mkdir -p $(VIEW_SCRATCH)/bad/lib
	python3 scripts/check_views_bad.py lib $(VIEW_DIR)/dpc_cluster_func_SS.lib $(VIEW_SCRATCH)/bad/dpc_cluster_func_SS.lib \
	    --pin cmd_valid --timing-type setup_rising --shift 10
	@$(call views_tcl,check_views_lib.tcl,CHECK_MODE=func CHECK_CORNER=SS CHECK_FIGURES=$(VIEW_SCRATCH)/bad/lib/flat.txt \
	    CHECK_SDC=$(VIEW_DIR)/work/dpc_cluster_func_SS.sdc CHECK_NETLIST=$(VIEW_DIR)/dpc_cluster.v \
	    CHECK_ROLE=flat CHECK_SPEF=$(VIEW_DIR)/dpc_cluster_SS.spef,$(VIEW_SCRATCH)/bad/lib_flat.log) || \
	    { tail -n 20 $(VIEW_SCRATCH)/bad/lib_flat.log; echo "check_views_lib could not time the flat block"; exit 1; }
	@if $(call views_tcl,check_views_lib.tcl,CHECK_MODE=func CHECK_CORNER=SS CHECK_FIGURES=$(VIEW_SCRATCH)/bad/lib/flat.txt \
	    CHECK_SDC=$(VIEW_DIR)/work/dpc_cluster_func_SS.sdc CHECK_NETLIST=$(VIEW_DIR)/dpc_cluster.v \
	    CHECK_ROLE=model CHECK_LIBERTY=$(VIEW_SCRATCH)/bad/dpc_cluster_func_SS.lib,$(VIEW_SCRATCH)/bad/lib.log); then \
	    cat $(VIEW_SCRATCH)/bad/lib.log; echo "check_views_lib passed a model with a shifted arc"; exit 1; fi
	@grep -qE "^FAIL cmd_valid setup/rise: .* -(9\.99[0-9]|10\.[0-9]*) ps apart" $(VIEW_SCRATCH)/bad/lib.log && \
	    grep -qE "^FAIL cmd_valid setup/fall: .* -(9\.99[0-9]|10\.[0-9]*) ps apart" $(VIEW_SCRATCH)/bad/lib.log || \
	    { tail -n 20 $(VIEW_SCRATCH)/bad/lib.log; echo "check_views_lib failed for another reason"; exit 1; }
	$(call views_refused,$(VIEW_SCRATCH)/bad/lib.log,check_views_lib,^FAIL cmd_valid setup/)
	@echo "check_views_lib refuses $(VIEW_SCRATCH)/bad/dpc_cluster_func_SS.lib"

# the abstract's outline, pin edges and layers and the keep-out
check-views-lef: $(VIEW_DIR)/dpc_cluster.lef $(VIEW_DIR)/dpc_cluster.v
	@mkdir -p $(VIEW_CHECK_DIR)
	@$(call views_tcl,check_views_lef.tcl,CHECK_LEF=$(VIEW_DIR)/dpc_cluster.lef CHECK_NETLIST=$(VIEW_DIR)/dpc_cluster.v CHECK_OUTLINE="$(VIEW_OUTLINE)",$(VIEW_CHECK_DIR)/lef.log); \
	    status=$$?; grep -E "^(ok|FAIL|check_views_lef)" $(VIEW_CHECK_DIR)/lef.log || tail -n 20 $(VIEW_CHECK_DIR)/lef.log; \
	    [ $$status -eq 0 ]

# the abstract with cmd_valid moved to the south edge and the keep-out open on M4 must fail
check-views-lef-bad: $(VIEW_DIR)/dpc_cluster.lef $(VIEW_DIR)/dpc_cluster.v
	@mkdir -p $(VIEW_SCRATCH)/bad
	python3 scripts/check_views_bad.py lef $(VIEW_DIR)/dpc_cluster.lef $(VIEW_SCRATCH)/bad/dpc_cluster.lef \
	    --pin cmd_valid --edge south --layer M4
	@if $(call views_tcl,check_views_lef.tcl,CHECK_LEF=$(VIEW_SCRATCH)/bad/dpc_cluster.lef \
	    CHECK_NETLIST=$(VIEW_DIR)/dpc_cluster.v CHECK_OUTLINE="$(VIEW_OUTLINE)",$(VIEW_SCRATCH)/bad/lef.log); then \
	    cat $(VIEW_SCRATCH)/bad/lef.log; echo "check_views_lef passed a moved pin and an open keep-out"; exit 1; fi
	@grep -q "^FAIL pin cmd_valid .* is on the south edge" $(VIEW_SCRATCH)/bad/lef.log && \
	    grep -q "^FAIL keep-out .* obstructed on M4" $(VIEW_SCRATCH)/bad/lef.log || \
	    { tail -n 20 $(VIEW_SCRATCH)/bad/lef.log; echo "check_views_lef failed for another reason"; exit 1; }
	$(call views_refused,$(VIEW_SCRATCH)/bad/lef.log,check_views_lef,^FAIL pin cmd_valid |^FAIL keep-out .* on M4)
	@echo "check_views_lef refuses $(VIEW_SCRATCH)/bad/dpc_cluster.lef"
