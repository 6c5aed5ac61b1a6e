Release 1.1: BUSY_CYCLES and the revision in the interface and the specification.

diff --git a/doc/interface.rst b/doc/interface.rst
index 6d90bbb..747e543 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -472,8 +472,9 @@ Registers
    * - 0x00
      - ID
      - RO
-     - ``0xD9C0_0000 + (LANES << 8) + 0x01``, which is ``0xD9C0_0401`` for
-       four lanes
+     - ``0xD9C0_0000 + (LANES << 8) + 0x02``, which is ``0xD9C0_0402`` for
+       four lanes. Bits 7:0 are the revision, 0x01 in release 1.0 and 0x02
+       in release 1.1.
    * - 0x01
      - STATUS
      - RO
@@ -505,14 +506,21 @@ Registers
      - RO
      - responses transferred on the port, good or bad, 16-bit wrapping
        counter in bits 15:0
+   * - 0x08
+     - BUSY_CYCLES
+     - RO
+     - ``core_clk`` cycles in which STATUS bit 0 is 1, 32-bit wrapping
+       counter
    * - other
      -
      -
      - read 0, writes ignored
 
-Bits not listed read 0. The counters count accepted transfers, so
-FILL_PARITY_ERRORS also counts beats that are dropped. A saturating counter
-stays at ``0xFFFF``.
+Bits not listed read 0. The parity counters and COMPLETED count accepted
+transfers, so FILL_PARITY_ERRORS also counts beats that are dropped.
+COMPLETED counts a response in the cycle after the edge that transfers it. A
+saturating counter stays at ``0xFFFF``, and a wrapping counter passes from
+its largest value to 0.
 
 =====  ==============================================================
 bit    STATUS
@@ -525,17 +533,25 @@ bit    STATUS
 5      fill packet discard pending or active
 =====  ==============================================================
 
+STATUS bit 0 trails the command link by one cycle. The block holds a command
+from the edge that transfers it until the edge after which its response is
+first offered on ``rsp_valid``, and STATUS bit 0 is 1 in each cycle that
+follows a cycle in which the block held a command. A response that waits on
+``rsp_valid`` for ``rsp_ready`` no longer holds its command, but the
+responses queued behind it do. A command alone, transferred at edge ``a``
+and first offered after edge ``r``, adds ``r - a`` to BUSY_CYCLES.
+
 Each CONTROL bit acts once for each write that has it set, and several bits in
 one write all act.
 
-=====  ===================================================================
+=====  =======================================================================
 bit    CONTROL action
-=====  ===================================================================
+=====  =======================================================================
 0      start the memory BIST (ignored while a BIST is waiting or testing)
 1      clear the error lock
 2      discard one fill packet
-3      clear CMD_PARITY_ERRORS, FILL_PARITY_ERRORS and COMPLETED
-=====  ===================================================================
+3      clear CMD_PARITY_ERRORS, FILL_PARITY_ERRORS, COMPLETED and BUSY_CYCLES
+=====  =======================================================================
 
 =======  ===============================================================
 bits     BIST_RESULT
@@ -621,7 +637,8 @@ change only the timing, never the data.
      - The order of their responses is free, except that DOT responses keep
        DOT issue order.
    * - a counter event and a clear
-     - The clear wins and the counter reads 0.
+     - The clear wins and the counter reads 0. The event of BUSY_CYCLES is a
+       cycle in which STATUS bit 0 is 1.
 
 Resets
 ------
diff --git a/doc/specification.rst b/doc/specification.rst
index a74d418..71af0c7 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -11,8 +11,8 @@ store the E8M0 scales, one for every 32 elements. A 128-bit AXI4-Stream slave
 fills the banks and a 128-bit AXI4-Stream master drains them. A DOT streams
 one operand vector A to every lane and a second vector B to each lane from its
 own bank, and each lane writes back one FP32 or BF16 dot product. A register
-port on its own clock gives status, error counters, memory BIST and a scratch
-register.
+port on its own clock gives status, error counters, a count of busy cycles,
+memory BIST and a scratch register.
 
 The number of lanes is the parameter ``LANES``. It is 4 in this design, and
 the RTL is correct for 3, 4 and 5. Each lane multiplies eight element pairs a
@@ -512,6 +512,27 @@ handshake. Every path between the two clocks, and every path from a reset pin
 to its synchronizer, is limited to one ``core_clk`` period (909 ps), so the
 held fields have settled long before the toggle passes its two stages.
 
+Registers
+---------
+
+``dpc_regs`` holds the registers of "dpc_cluster interface", section
+"Registers", on ``core_clk``, and performs each access in the cycle in which
+the crossing presents it. STATUS is registered from the state of the
+sequencer and the engines, so it trails them by one cycle. The counters are
+registers of their own, and CONTROL bit 3 clears all four in the cycle of the
+write.
+
+BUSY_CYCLES adds STATUS bit 0 at every rising edge of ``core_clk``, so it
+counts exactly the cycles that a read of STATUS would show as busy. Software
+takes the share of busy cycles over an interval from two reads of it and a
+free-running time base. The 32 bits wrap after 2^32 cycles, which is about
+3.9 s at 1.1 GHz, so an interval must be shorter than that and its count is
+the difference of the two reads modulo 2^32. No simulation reaches the wrap,
+so it is proven on the RTL by ``make proof-busy-wrap``.
+
+ID bits 7:0 hold the revision of the register block, which tells software
+whether BUSY_CYCLES is present.
+
 Resets
 ------
 
