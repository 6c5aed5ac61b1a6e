R12 to R14: release 1.1 as an ECO on the routed 1.0 database
=============================================================

Release 1.1 adds the BUSY_CYCLES register at 0x08 and revision 2 in ID bits 7:0. The 1.0 RTL and
layout scripts are unchanged, so ``make`` rebuilds the 1.0 final database first. The ECO's RTL,
document, model and bench changes are the patches in ``eco/``, which make applies to a copy of
the project in ``build/release11/src``. The added logic (``eco/busy_cycles_logic.sv``) reads only
flop outputs and input ports of the 1.0 netlist. It is synthesized alone and spliced in as gates
by the stages of ``eco/eco.mk``, each of which reads the database of the one before and writes
its own: splice, place, clock, scan, route and repair, followed by the final and GDS steps of
1.0. ``make eco-layout`` runs them all in about two minutes on four threads.

R12: first pass
---------------

The first routed ECO missed setup by 388 ps at SS. Two causes showed in the paths::

    u_regs/busy_cycles[19]$_SDFFE_PP0P_/D   arrival 1527.3 ps, required 1139.6 ps, slack -387.7 ps
        the clear decoded from hold_addr entered the counter's carry chain, 20 gates deep
    g_lane[3].u_lane/operand_a[45]$_DFF_P_/QN   load 40.9 fF, slew 648.7 ps
        the scan link to the four new flops of chain 7, some 150 um each way, hung on a lane flop's output

Synthesis had met its 909 ps clock with a few picoseconds to spare by its own estimate and had
built the increment as one chain with the clear inside it. The eight chains are strips of the
core from west to east, and the register block lies at the west edge, so six of the eight links
that take the new flops run far across the core.

R13: the fixes
--------------

- The increment is formed apart from the reset and the clear, which act at the last gate, and
  the added logic is synthesized for 700 ps with 80 ps of uncertainty and the 5% derate, which
  leaves room for the wires and for the skew between the register block's leaves.
- A link that runs more than 40 um from its group gets a buffer at each end, so its wire loads
  neither the old flop's functional output nor the counter's flop (12 buffers, six chains).
- The repair sizes the added cells and buffers any net, with every 1.0 cell marked do-not-touch,
  no cell moves, no pin swaps, cloning, buffer removal or clock tree changes, and hold padding
  only at ends that miss the margin. Padding all narrow ends put 82 hold buffers on 1.0 paths
  that met hold already.

The routed ECO then met timing (+14.8 ps setup at SS, +9.6 ps hold at FF, the same worst paths as
1.0), but sign-off failed on two items. Parasitics: 84 nets had no or partial parasitics. The new
flops had been created with unescaped brackets in their names, which the timing tools read as
bus bits, so the pins of those nets did not match the extracted networks. Electrical: the reset
ports met added logic without a buffer, since the splice took the port nets themselves.

R14: sign-off
-------------

The new flops are named as the 1.0 flops are, with escaped brackets, and the added logic reads each
port behind its input buffer. The ECO's own sign-off (``signoff/dpc_cluster_eco.toml``) then passed
every check but ``record``, which had no row of its own yet, and a second run with ``--record``
wrote the ECO's 18 figures to ``runs/signoff.csv`` beside those of 1.0 and ended::

    PASS  frozen       5 of 5 items passed, 173 s
    PASS  gatesim      24 of 24 items passed, 1756 s
    PASS  mutants      2 of 2 items passed, 1959 s
            note: survivor 2 (all): .../release11/src/rtl/dpc_lane.sv:166: bit 0 of a constant inverted in 'if (rst) begin', in the logic of g_lane[3].u_lane.product_valid
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpc_cluster_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with these figures of the frozen check::

    cells_added=227 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=556

The run took 33 minutes on four jobs.

=====================================  ===================================================
stage                                  result
=====================================  ===================================================
splice                                 209 cells (32 scan flops), 51 old nets reach them
place                                  into free sites at x 2.3 to 15.3 um, y 55.6 to
                                       71.5 um; median move from the start point 2.75 um
clock                                  32 flops on 5 of the register block's 7 leaves
scan                                   four new flops a chain, 870 x 7 and 869, 12 link
                                       buffers
route                                  292 nets, 0 violations
repair                                 6 buffers, 6 added cells resized, 19 nets again
final                                  52,237 cells, 7,347.3 um2, rows full, 0 markers
=====================================  ===================================================

Sign-off counts 556 rerouted nets: the 227 new ones, and 331 old ones whose wires differ from
1.0 in the final DEF. Of those, 71 gained or lost pins and 260 are neighbours whose wires the
detailed router moved to make room (a comparison of the two DEFs' nets).

The new flops hang on the leaf whose buffer is nearest, as long as the leaf has taken fewer new
sinks than a quarter of its old ones. Their clock arrives within the spread of their neighbours
on the same leaf (``make eco-report``, extracted, midway between early and late)::

    clock slow, clknet_leaf_19_clock_control4093: 9 new flops at 273.2 to 274.2 ps, 35 old sinks at 272.5 to 274.2 ps
    clock slow, clknet_leaf_18_clock_control4093: 10 new flops at 276.4 to 276.9 ps, 39 old sinks at 274.7 to 276.7 ps
    clock slow, clknet_leaf_16_clock_control4093: 10 new flops at 274.3 to 275.0 ps, 39 old sinks at 273.3 to 274.8 ps
    clock fast, clknet_leaf_18_clock_control4093: 10 new flops at 158.5 to 159.0 ps, 39 old sinks at 156.6 to 158.8 ps

The worst paths before and after, from the same report on the 1.0 and the ECO final databases.
The read_hold ends are the 32 whose next state the ECO overrides:

=====================================  ==============  ==============
path (flow's extraction)               1.0             1.1
=====================================  ==============  ==============
read_hold ends, setup SS               +238.2 ps       +111.0 ps
read_hold ends, hold FF                +41.6 ps        +53.1 ps
through the added cells, setup SS      n/a             +111.0 ps
through the added cells, hold FF       n/a             +19.9 ps
whole block, setup SS / hold FF        +14.8 / +9.5    +14.8 / +9.6
=====================================  ==============  ==============

Sign-off's own figures moved little: setup +11.8 ps at SS (1.0: +11.3), hold +9.4 ps at FF (the
same path), workload power 62.71 mW (1.0: 62.61 mW), IR at workload power 1.47%. The equivalence
proof of the ECO netlist against the patched RTL (``make eco-equiv``) and sign-off's equiv and rtl
checks passed, and the twelve bench runs passed on the RTL and on both netlists (gatesim 24 of
24). Mutants: 29 of 30, control 20 of 20, with the known lane valid survivor only. The counter's
bits 18 to 31 never toggle in simulation, so a stuck-at fault there would survive the bench; the
wrap is proven on the RTL (``make proof-busy-wrap``) and the gates by the equivalence proof.

The project's checks, run one by one on the same build, passed on the ECO: the 1.25x IR run
(78.39 mW, VDD 1.97%, VSS 1.84%, clock cells 1.38% and 1.21%) and its macro bound (VDD 1.90 to
2.44%, VSS 1.73 to 2.12%), clock-cell drop 1.13% at sign-off's load, skew 23.1 and 18.4 ps and
port spread 6.2 and 7.5 ps at SS and FF, SLVT 11.48%, scan shift through all eight chains
(870 flops, 869 in chain 7), the five SDCs, five timing models and the LEF read back, and on the
patched RTL the white-box checker runs, the four-state reset run and the wrap proof with its
refusal of a saturating copy.

The picture ``doc/eco_register_block.png`` shows the placement round the register block with the
added cells highlighted.
