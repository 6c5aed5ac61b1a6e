Release 1.3, register block: CONTROL bit 4 clears BUSY_CYCLES alone, revision 3 in ID.

diff --git a/rtl/dpc_regs.sv b/rtl/dpc_regs.sv
index 7f6c8b2..e0dc2d1 100644
--- a/rtl/dpc_regs.sv
+++ b/rtl/dpc_regs.sv
@@ -40,11 +40,12 @@ module dpc_regs #(
   localparam logic [7:0] ADDR_COMPLETED = 8'h07;
   localparam logic [7:0] ADDR_BUSY_CYCLES = 8'h08;
 
-  localparam logic [31:0] IDENTITY = 32'hd9c0_0000 + (32'(LANES) << 8) + 32'h2;
+  localparam logic [31:0] IDENTITY = 32'hd9c0_0000 + (32'(LANES) << 8) + 32'h3;
 
   logic        write;
   logic        control_write;
   logic        clear_counters;
+  logic        clear_busy;
   logic [5:0]  status;
   logic [15:0] cmd_parity_errors;
   logic [15:0] fill_parity_errors;
@@ -58,6 +59,7 @@ module dpc_regs #(
   assign write = acc_valid & acc_we;
   assign control_write = write & (acc_addr == ADDR_CONTROL);
   assign clear_counters = control_write & acc_wdata[3];
+  assign clear_busy = control_write & acc_wdata[4];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -114,7 +116,9 @@ module dpc_regs #(
         fill_parity_errors <= fill_parity_errors + 16'd1;
       if (response_event)
         completed <= completed + 16'd1;
-      if (status[0])
+      if (clear_busy)
+        busy_cycles <= '0;
+      else if (status[0])
         busy_cycles <= busy_cycles + 32'd1;
     end
   end
