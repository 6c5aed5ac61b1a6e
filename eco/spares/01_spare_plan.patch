--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -806,6 +806,129 @@
 ``reg_clk`` enters on the west edge and drives only the ``reg_clk`` side of the
 register port in the control column.
 
+Spare cells
+-----------
+
+From release 1.2 the block holds spare cells, so that a later fix can be made
+in the metal layers alone. The accelerator carries 1,024 copies of the block,
+and a fix that needs new base layers costs a respin of the chip's base layers.
+The spares stand in clusters of 16 cells, placed in free sites of the routed
+1.1 layout with no change of function.
+
+Cluster contents
+~~~~~~~~~~~~~~~~
+
+The contents follow from the fixes that a metal-only change of this block
+would need. A register bit or field needs flip-flops and a select for load and
+hold, a changed decode or enable needs a few two-level gates, a small counter
+or compare needs exclusive-or gates beside the flip-flops, an inverted
+polarity needs an inverter, and a select in a data path needs an AND-OR gate
+with an inverter for the select's complement. A net that grows long needs a
+buffer. Every spare is a regular-threshold cell, because a spare's delay
+matters less than its leakage, and this holds the SLVT share of the block
+below its 1.1 figure.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 14 30 8 48
+
+   * - kind
+     - cell
+     - count
+     - used for
+   * - ``sdfh_0``, ``sdfh_1``
+     - ``SDFHx1_ASAP7_75t_R``
+     - 2
+     - register bits, a two-bit counter
+   * - ``dffr``
+     - ``DFFASRHQNx1_ASAP7_75t_R``
+     - 1
+     - a bit with an asynchronous reset
+   * - ``nand2``, ``nor2``
+     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
+     - 2
+     - decodes and enables
+   * - ``aoi22``, ``oai22``
+     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
+     - 2
+     - decodes and enables of two terms
+   * - ``ao22``
+     - ``AO22x1_ASAP7_75t_R``
+     - 1
+     - a select in a data path or a register's load
+   * - ``xor2``, ``xnor2``
+     - ``XOR2x1_ASAP7_75t_R``, ``XNOR2x1_ASAP7_75t_R``
+     - 2
+     - counters, compares, parity
+   * - ``inv_x1``, ``inv_x4``
+     - ``INVx1_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
+     - 2
+     - a polarity, a select's complement, a strong drive
+   * - ``buf_x2``, ``buf_x4``
+     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
+     - 2
+     - a long or heavily loaded net
+   * - ``tiehi``, ``tielo``
+     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
+     - 2
+     - hold the cluster's inputs, and give a fix its constants
+
+The kit has no scan flip-flop with a reset. The design's registers reset
+synchronously through their input logic, so a spare register bit with a reset
+is an ``SDFHx1`` behind a gate of the cluster. ``DFFASRHQNx1`` is the kit's
+only flip-flop with a reset pin, and is there for a bit that must reset
+asynchronously.
+
+Each spare is named ``spare_cNN_KIND`` (``spare_c07_nand2``), and its cluster's
+tie nets ``spare_cNN_hi`` and ``spare_cNN_lo``. Every spare input is tied to
+one of them: the inputs of the flip-flops, ``nor2``, ``oai22``, ``xor2`` and
+the buffers low, those of ``nand2``, ``aoi22``, ``ao22``, ``xnor2`` and the
+inverters high, and the set and reset of ``dffr`` high, which is inactive.
+Every spare output is open. No spare is in a scan chain or on a clock net, and
+the clock pin of each spare flip-flop is tied low, so that a fix hangs it on
+the nearest leaf of the clock tree in metal. Every spare and tie net is marked
+do-not-touch in the database, so that no repair resizes or removes it.
+
+Placement of the clusters
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Every placed logic cell must lie within 25 um of the centre of a cluster,
+measured as the Manhattan distance from the cell's centre to the mean of the
+cluster's cell centres, and every spare within 8 um of its own cluster's
+centre. A fix usually takes a spare's inputs from cells near the failing
+logic and drives cells there again, so each new net is at most about 50 um
+long. At about 0.2 fF a micron on M2 and M3 that is about 10 fF, the load of
+some fifteen gate inputs, which an x1 spare drives without a buffer.
+
+The clusters are planned at a reach of 20 um, which leaves 5 um for
+legalization, in three steps.
+
+1. The control logic gets one cluster at the centre of each unit: the
+   sequencer, the register block with the register port, the register-port
+   crossing with the reset synchronizers, the address generators, the command
+   parity checker, the fill parity checker and the BIST controller. A unit
+   whose centre lies within 10 um of an earlier cluster shares it. The
+   synchronizers share the register block's cluster, and the three address
+   generators share one.
+2. The lanes, the crossbar and the rest of the bank-port band get a lattice
+   of points at a pitch of 20 um whose two indices have an even sum. The
+   20 um diamonds round such points cover the plane. A point with no logic
+   cell within 20 um is left out, a point off the rows moves to the centre of
+   its logic cells, and a point that then lies within 10 um of a control
+   cluster is left out.
+3. Each logic cell that is still farther than 20 um from every cluster gets a
+   cluster at the centre of the uncovered cells round it, until none is left.
+
+A cluster centre within 5 um of a channel mouth, of the keep-out or of a
+macro's halo then leaves it by the nearest side, so that no spare stands where
+the routing or the monitor needs the room. The spares are legalized into free
+sites with every 1.1 cell locked.
+
+On the 1.1 layout this gives 40 clusters (6 at control units, 29 on the
+lattice and 5 covering the rest), which are 640 spares, 1.23% of the 52,237
+placed standard cells, and 98.0 um2 of cells. The sign-off goal allows twice
+that count.
+
 Budgets
 -------
 
