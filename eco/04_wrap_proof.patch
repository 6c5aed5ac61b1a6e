Release 1.1: the proof that BUSY_CYCLES wraps to 0, and its refusal of a saturating copy.

diff --git a/Makefile b/Makefile
index fda9efa..2457212 100644
--- a/Makefile
+++ b/Makefile
@@ -12,6 +12,7 @@ include scripts/checks.mk
 include scripts/ir.mk
 -include scripts/views.mk
 include eco/eco.mk
+include tests/proof/proof.mk
 
 # design
 DESIGN := design.json
@@ -150,6 +151,7 @@ help:
 	@echo "make ir-virus static IR of both rails at 1.25 times sign-off's workload power; ir-virus-bad, ir-maps, ir-skew, ir-place"
 	@echo "make checks   the own checks of skew, clock-cell drop, SLVT, scan shift and reset; checks-bad refuses bad inputs"
 	@echo "make ci       the landing checks: sign-off of the bench, the flow through placement, equivalence, early sign-off"
+	@echo "make proof-busy-wrap  proves that BUSY_CYCLES wraps to 0 on the RTL; proof-busy-wrap-bad refuses a saturating copy"
 	@echo "make all       synth and equiv, and the layout stages that flow/layout.mk adds"
 	@echo "Layout stages (flow/layout.mk): floorplan, place and the later ones."
 	@echo "Settings: LANES=$(LANES) THREADS=$(THREADS) BUILD=$(BUILD)"
diff --git a/tests/cases/busy_saturate.patch b/tests/cases/busy_saturate.patch
new file mode 100644
index 0000000..c598df2
--- /dev/null
+++ b/tests/cases/busy_saturate.patch
@@ -0,0 +1,11 @@
+--- a/rtl/dpc_regs.sv
++++ b/rtl/dpc_regs.sv
+@@ -114,7 +114,7 @@
+         fill_parity_errors <= fill_parity_errors + 16'd1;
+       if (response_event)
+         completed <= completed + 16'd1;
+-      if (status[0])
++      if (status[0] & ~&busy_cycles)
+         busy_cycles <= busy_cycles + 32'd1;
+     end
+   end
diff --git a/tests/proof/busy_wrap.ys b/tests/proof/busy_wrap.ys
new file mode 100644
index 0000000..5a70a5c
--- /dev/null
+++ b/tests/proof/busy_wrap.ys
@@ -0,0 +1,6 @@
+hierarchy -top dpc_regs
+proc
+opt_clean
+
+# all ones and busy, with no clear or reset: the count passes to 0 and a read of BUSY_CYCLES in the next cycle returns 0
+sat -seq 2 -set-at 1 rst 0 -set-at 1 clear_counters 0 -set-at 1 busy_cycles 32'hffffffff -set-at 1 status[0] 1 -set-at 2 acc_addr 8'h08 -prove-skip 1 -prove acc_rdata 0 -show-ports -show busy_cycles,status -verify
diff --git a/tests/proof/proof.mk b/tests/proof/proof.mk
new file mode 100644
index 0000000..627e7ff
--- /dev/null
+++ b/tests/proof/proof.mk
@@ -0,0 +1,27 @@
+# proofs on the RTL of what no bench run reaches
+PROOF_DIR ?= $(BUILD)/proof
+PROOF_REGS ?= rtl/dpc_regs.sv
+
+.PHONY: proof-busy-wrap proof-busy-wrap-bad
+
+# BUSY_CYCLES wraps from 0xFFFF_FFFF to 0
+proof-busy-wrap:
+	@mkdir -p $(PROOF_DIR)
+	@yosys -q -l $(PROOF_DIR)/busy_wrap.log -p "read_verilog -sv $(PROOF_REGS); script tests/proof/busy_wrap.ys" \
+	    > /dev/null 2>&1 || { grep -E "ERROR|^ +[12] .(busy_cycles|acc_addr|acc_rdata) " $(PROOF_DIR)/busy_wrap.log; \
+	    echo "FAIL busy wrap proof on $(PROOF_REGS)"; exit 1; }
+	@grep -q "SUCCESS" $(PROOF_DIR)/busy_wrap.log || { echo "FAIL busy wrap proof on $(PROOF_REGS) gave no answer"; exit 1; }
+	@echo "PASS busy wrap proof on $(PROOF_REGS)"
+
+# a copy whose counter saturates at all ones must fail the proof
+$(PROOF_DIR)/saturate/dpc_regs.sv: rtl/dpc_regs.sv tests/cases/busy_saturate.patch
+	@mkdir -p $(dir $@)
+	patch -s -o - rtl/dpc_regs.sv tests/cases/busy_saturate.patch > $@
+
+proof-busy-wrap-bad: $(PROOF_DIR)/saturate/dpc_regs.sv
+	@if $(MAKE) -s proof-busy-wrap PROOF_REGS=$< PROOF_DIR=$(PROOF_DIR)/saturate > $(PROOF_DIR)/saturate.log 2>&1; then \
+	    cat $(PROOF_DIR)/saturate.log; echo "the busy wrap proof passed a counter that saturates"; exit 1; fi
+	@grep -q "proof did fail" $(PROOF_DIR)/saturate/busy_wrap.log || \
+	    { cat $(PROOF_DIR)/saturate.log; echo "the busy wrap proof failed for another reason"; exit 1; }
+	@grep -E "FAIL|^ +[12] .(busy_cycles|acc_rdata) " $(PROOF_DIR)/saturate.log
+	@echo "the busy wrap proof refuses $<"
