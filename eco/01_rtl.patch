Release 1.1, register block: BUSY_CYCLES at 0x08 and revision 2 in ID.

diff --git a/rtl/dpc_regs.sv b/rtl/dpc_regs.sv
index e8cd354..7f6c8b2 100644
--- a/rtl/dpc_regs.sv
+++ b/rtl/dpc_regs.sv
@@ -38,8 +38,9 @@ module dpc_regs #(
   localparam logic [7:0] ADDR_BIST_RESULT = 8'h05;
   localparam logic [7:0] ADDR_SCRATCH = 8'h06;
   localparam logic [7:0] ADDR_COMPLETED = 8'h07;
+  localparam logic [7:0] ADDR_BUSY_CYCLES = 8'h08;
 
-  localparam logic [31:0] IDENTITY = 32'hd9c0_0000 + (32'(LANES) << 8) + 32'h1;
+  localparam logic [31:0] IDENTITY = 32'hd9c0_0000 + (32'(LANES) << 8) + 32'h2;
 
   logic        write;
   logic        control_write;
@@ -48,6 +49,7 @@ module dpc_regs #(
   logic [15:0] cmd_parity_errors;
   logic [15:0] fill_parity_errors;
   logic [15:0] completed;
+  logic [31:0] busy_cycles;
   logic        result_done;
   logic        result_fail;
   logic [9:0]  result_mask;
@@ -97,11 +99,13 @@ module dpc_regs #(
       cmd_parity_errors <= '0;
       fill_parity_errors <= '0;
       completed <= '0;
+      busy_cycles <= '0;
     end
     else if (clear_counters) begin
       cmd_parity_errors <= '0;
       fill_parity_errors <= '0;
       completed <= '0;
+      busy_cycles <= '0;
     end
     else begin
       if (cmd_parity_event & ~&cmd_parity_errors)
@@ -110,6 +114,8 @@ module dpc_regs #(
         fill_parity_errors <= fill_parity_errors + 16'd1;
       if (response_event)
         completed <= completed + 16'd1;
+      if (status[0])
+        busy_cycles <= busy_cycles + 32'd1;
     end
   end
 
@@ -122,6 +128,7 @@ module dpc_regs #(
       ADDR_BIST_RESULT:        acc_rdata = {20'd0, result_mask, result_fail, result_done};
       ADDR_SCRATCH:            acc_rdata = scratch;
       ADDR_COMPLETED:          acc_rdata = {16'd0, completed};
+      ADDR_BUSY_CYCLES:        acc_rdata = busy_cycles;
       default:                 acc_rdata = '0;
     endcase
   end
