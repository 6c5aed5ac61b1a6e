Release 1.3: CONTROL bit 4 and revision 3 in the interface and the specification.

diff --git a/doc/interface.rst b/doc/interface.rst
index 747e543..05fbb2b 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -472,9 +472,9 @@ Registers
    * - 0x00
      - ID
      - RO
-     - ``0xD9C0_0000 + (LANES << 8) + 0x02``, which is ``0xD9C0_0402`` for
-       four lanes. Bits 7:0 are the revision, 0x01 in release 1.0 and 0x02
-       in release 1.1.
+     - ``0xD9C0_0000 + (LANES << 8) + 0x03``, which is ``0xD9C0_0403`` for
+       four lanes. Bits 7:0 are the revision, 0x01 in release 1.0, 0x02 in
+       releases 1.1 and 1.2, and 0x03 in release 1.3.
    * - 0x01
      - STATUS
      - RO
@@ -542,7 +542,8 @@ responses queued behind it do. A command alone, transferred at edge ``a``
 and first offered after edge ``r``, adds ``r - a`` to BUSY_CYCLES.
 
 Each CONTROL bit acts once for each write that has it set, and several bits in
-one write all act.
+one write all act. Bit 4 leaves CMD_PARITY_ERRORS, FILL_PARITY_ERRORS and
+COMPLETED unchanged, and a write with bits 3 and 4 clears all four counters.
 
 =====  =======================================================================
 bit    CONTROL action
@@ -551,6 +552,7 @@ bit    CONTROL action
 1      clear the error lock
 2      discard one fill packet
 3      clear CMD_PARITY_ERRORS, FILL_PARITY_ERRORS, COMPLETED and BUSY_CYCLES
+4      clear BUSY_CYCLES alone
 =====  =======================================================================
 
 =======  ===============================================================
@@ -638,7 +640,8 @@ change only the timing, never the data.
        DOT issue order.
    * - a counter event and a clear
      - The clear wins and the counter reads 0. The event of BUSY_CYCLES is a
-       cycle in which STATUS bit 0 is 1.
+       cycle in which STATUS bit 0 is 1, and CONTROL bit 3 and bit 4 each
+       win over it. BUSY_CYCLES then counts on from 0 in the next cycle.
 
 Resets
 ------
diff --git a/doc/specification.rst b/doc/specification.rst
index 40bc753..2f67d95 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -520,7 +520,10 @@ Registers
 the crossing presents it. STATUS is registered from the state of the
 sequencer and the engines, so it trails them by one cycle. The counters are
 registers of their own, and CONTROL bit 3 clears all four in the cycle of the
-write.
+write. Release 1.3 adds CONTROL bit 4, which clears BUSY_CYCLES alone in the
+cycle of the write, so that software can start a new busy interval without
+losing the error and completion counts. Either clear wins over a busy cycle
+counted at the same edge, and a write with both bits acts as bit 3.
 
 BUSY_CYCLES adds STATUS bit 0 at every rising edge of ``core_clk``, so it
 counts exactly the cycles that a read of STATUS would show as busy. Software
@@ -531,7 +534,8 @@ the difference of the two reads modulo 2^32. No simulation reaches the wrap,
 so it is proven on the RTL by ``make proof-busy-wrap``.
 
 ID bits 7:0 hold the revision of the register block, which tells software
-whether BUSY_CYCLES is present.
+whether BUSY_CYCLES is present (revision 2 and later) and whether CONTROL bit 4
+clears it alone (revision 3 and later).
 
 Resets
 ------
