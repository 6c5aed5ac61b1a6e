dpc_cluster release notes
=========================

``dpc_cluster`` is released as the netlist, layout and hand-off views of one flat block. Each
release is built from its commit by ``SIGNOFF_FLAGS=--release make signoff`` from a fresh clone
with an empty build folder. The command builds every earlier release beside it and runs the
sign-off command with the release bars and then every project check on each. Each figure below
names the run that made it, and "Runs" lists the record of each run. The SRAM macros have
typical-only models, so every figure that rests on them (timing through a macro, macro power, IR
drop, the hand-off timing models where a path meets a macro) is an estimate.

Release 1.4
-----------

Release 1.4 is the 1.1 GHz part (909 ps at SS) laid out anew from the 1.3 RTL with the starvation
guard mended, and it replaces 1.3 as that part's netlist. It drops into the 1.3 tile with the
outline, keep-out, pins, ports and I/O budgets of 1.3, and reads revision 3 in ID as 1.3 does. Its
drain counts toward the starvation guard only the cycles that operand reads and result writes take
from it, and a full count holds DOTs only in the cycles after such a denial, so DOTs on other banks
no longer wait behind a FILL and a DRAIN that share a bank (``doc/guard_layout.png``, drawn by
``make doc/guard_layout.png``). The integration notes, section "Release 1.4, the 1.1 GHz part",
give what the chip changes for it, which is nothing at the tile or the pins.

Changes
~~~~~~~

The sources of 1.4 are the grade's flow and spare plan (``grade/04_flow.patch``,
``grade/07_spares.patch``) and the patches in ``guard/``, applied to a copy of the 1.3 copy in
``build/release14/src``, whose own make lays it out (``make r14-layout``, ``r14-views``,
``r14-check-views``, ``r14-equiv``, ``r14-pins``). ``guard/guard.mk`` holds the targets. These are
the changes from 1.3:

- The drain's starvation guard (``guard/01_rtl.patch``). The drain takes a mask of the banks that
  operand reads and result writes take in the cycle and counts a cycle toward the guard only when
  its beat gets no bank and the mask holds one that it asks for. A flop records whether the beat
  waited on such a denial in the cycle before, and a full count holds DOTs only while it does. A
  cycle lost to the FILL alone neither counts nor restarts the count and holds no DOT.
- Flow: the grade's (``grade/04_flow.patch``) at 909 ps, with the pins taken from the 1.3 final
  DEF and read back, 42 spare clusters placed before the clock tree with SLVT twins of a NAND2, an
  AOI22, an AO22 and a buffer (840 spares), hold repaired with RVT cells only and each port's
  buffer restored after repair; the IR run takes the macro figures of the 1.1 GHz part
  (``guard/02_ir.patch``).
- The hazards run ends with two guard cases at three to five lanes, one-block DOTs beside a FILL
  and a DRAIN that share a bank, without and with a 16-block DOT on that bank ahead of them, each
  with a bound of 8 cycles on the gap between DOT responses (``guard/03_bench.patch``). The 1.3 RTL
  fails both, by gaps of 115 and 131 cycles (run R39).
- Specification, interface and review table (``guard/04_documents.patch``): the guard, the fast
  spares of the new layout, revision 0x03 for 1.4, and the sentences corrected for 3.2 and 2.0
  where 1.3 had the same text (write after read against a DOT, the check pairs and ``reg_ack`` at
  a core reset, commands during a BIST, the parity counters' cycle, test-mode resets, the running
  sum's truncation and a scale of ``0xFF`` in INT8).
- Sign-off configuration ``signoff/dpc_cluster_r14.toml``, with the specification's limits, a
  ``[frozen]`` table from the 1.3 final DEF that keeps the ports, pins, pin order and outline, the
  faults of 1.0 and 1.3 planted on the copy, and the guard of 1.3 and the first mend of 2.0 and
  3.2 as faults.

Release run
~~~~~~~~~~~

Release 1.4 is commit ``6b43757``. Run R40 ran ``SIGNOFF_FLAGS=--release make signoff`` from a
fresh clone of ``78c7c4b``, whose release sources are those of ``6b43757``, with an empty build
folder and 4 threads (204.7 minutes, beside other runs), and built 1.0 to 3.2. The final DEFs of
1.0 to 1.3, 3.0 and 3.1 are byte for byte as released, and those of 1.4 (sha256 ``b910bbf0``),
2.0 (``c51b0573``) and 3.2 (``f90fd893``) equal the development run R39's. Sign-off failed 1.4
on its record check alone, since ``78c7c4b`` had no row of ``dpc_cluster_r14`` in
``runs/signoff.csv``, and 2.0 on its size, equivalence, gate-level and record checks, since
``make signoff`` started its sign-off before the copy's synthesis, its reference netlist, was
built. Run R41 ran the sign-off command with ``--release`` for both again from a fresh clone of
``6b43757``, which adds R39's rows and builds that synthesis first, on R40's layouts: SIGNOFF
PASS for ``dpc_cluster_r14`` and ``dpc_cluster_1g2``, 30 passed each. Of R40's project-check steps 193
passed and 6 failed: the two sign-off commands, and the four checks listed in
``signoff/pending`` (the views checks of 3.1 and 3.2, and the band's congestion and the workload
power of 3.2). Every project check of 1.4 passed. CI passed on a clean clone of ``78c7c4b`` (39
passed). ``runs/r29_guard_hold.rst`` records R39 to R41.

Figures
~~~~~~~

The limits are those of 1.3. Figures are sign-off's of run R39 unless the row says otherwise;
the IR rows are the project's 1.25x run with its macro bound, and the clock-cell drop row is
``make check-clock-drop`` on sign-off's own IR maps. ``runs/r29_guard_hold.rst`` gives the
table against 1.3, and ``runs/r29_guard_worst_paths.txt`` the worst path of each class (``make
r14-classes-final``).

================================  ===========================  ===========================
figure                            release 1.3 (R22)            release 1.4 (R39)
================================  ===========================  ===========================
setup, function, SS / TT / FF     +12.4 / +118.1 / +173.1 ps   +11.7 / +115.3 / +166.7 ps
hold, function, SS / TT / FF      +24.7 / +16.2 / +9.4 ps      +23.8 / +17.6 / +8.8 ps
shift, setup SS / hold FF         +3,562 / +9.4 ps             +3,590 / +8.8 ps
minimum period at SS, model       899.9 ps                     886.8 ps
workload power, TT                62.7 mW (32.1 in macros)     63.0 mW (32.2 in macros)
IR at 1.25x, VDD / VSS            1.97% / 1.84%                1.97% / 1.84%
  bounded from the macro pins     1.90-2.44%, 1.73-2.12%       1.91-2.45%, 1.73-2.12%
  at clock buffers and gates      1.38% / 1.21%                1.42% / 1.26%
clock-cell drop, sign-off's IR    1.13% / 1.05%                1.16% / 1.07%
core clock skew, SS / FF          23.1 / 18.4 ps               39.7 / 25.2 ps
  with the 1.25x drop (estimate)  26.2 / 18.7 ps               46.9 / 26.0 ps
port-register spread, SS / FF     6.2 / 7.5 ps                 16.8 / 6.9 ps
SLVT cells, spares counted        11.34%                       10.81%
placed cells, cell area           52,877, 7,445.3 um2          53,504, 7,543.8 um2
spares, logic cell to a cluster   638 left, 21.89 um           840 (168 SLVT), 20.18 um
================================  ===========================  ===========================

Open
~~~~

No check fails on these.

- Hold at FF is +8.8 ps, a little under 1.3's +9.4 ps, and skew at SS is 39.7 ps (23.1 ps in
  1.3), within its limit of 80 ps; the tree was not matched further.
- The guard's cases run at three and five lanes only in single runs of the simulator; the bench's
  full runs and sign-off's bench are at four lanes, as the design description sets.
- The chip takes a full mask set for 1.4. The metal-only path of 1.3 on its spares was not taken,
  since the mend needs a flop and about twenty gates at the drain.
- The lane valid mutant survives sign-off's mutant draw, as in 1.0 to 1.3.

Release 3.2
-----------

Release 3.2 is the dense tile of 3.1 with the clocks of idle register groups gated, in the same
tile, grid and bumps, and it replaces 3.1 as the dense chip's netlist. Its drain counts toward the
starvation guard only the cycles that operand reads and result writes take from it, and a full
count holds DOTs only in the cycles after such a denial (``doc/dense_power_layout.png``, drawn by
``make doc/dense_power_layout.png``). It is not signed off: the standard cells' workload power
misses the bar of 85% of 3.1, the band over the keep-out its congestion bar and the shift-mode
models the views check on one input (section "Open"). The IR maps of 3.2 at the gated load are
``doc/dense_power_ir_vdd.png`` and ``doc/dense_power_ir_vss.png``, drawn in run R40. The
integration notes, section "Release 3.2, power recovery", give what the chip sees.

Changes
~~~~~~~

The sources of 3.2 are the patches in ``dense/power/``, applied to a copy of the 3.1 copy in
``build/release32/src``, whose own make lays it out (``make d32-layout``, ``d32-views``,
``d32-check-views``, ``d32-equiv``, ``d32-pins``). ``dense/power/power.mk`` holds the targets.
These are the changes from 3.1:

- RTL revision 0x06 (``rtl/dpc_result.sv``, ``rtl/dpc_seq.sv``, ``rtl/dpc_regs.sv``, and the
  model's revision). The result words and the response queue have no reset, since no word is read
  before it is written, so that synthesis can gate their writes; with a synchronous reset from the
  unreset synchronizer it kept their enable multiplexers (run R34).
- Clock gating at synthesis (``flow/clock_gating.tcl``, the copy's Makefile). 196 gates of
  ``ICGx1_ASAP7_75t_R`` for 2,744 register bits, at least 8 and at most 16 bits a gate, with a
  100 ps enable margin. The synchronizers, the register port's crossing flops, the register file,
  the two-rail checkers and the fill entry registers keep their clocks. The equivalence proof
  reads the gates' hints.
- Layout (``flow/place.tcl``, ``flow/cts.tcl``). The gates' test enables go on ``scan_en``. The
  tree stage splits gate groups that span over 25 um with copies of the gate (61), places every
  gate at its registers, sizes the late gates and builds the tree with a 20 ps skew bound.
- Views (``flow/views.tcl``). The shift-mode models hold the scan flops' own SE pins at 1, so that
  a flop with a tied D takes the SI setup arc of that D.
- Specification and review table (``dense/power/03_documents.patch``): the section "Power
  recovery (release 3.2)" gives the targets, the gating rule and its margin; the review table
  holds PR-1 to PR-5 with the run or test that shows each.
- The drain's starvation guard (``dense/power/04_guard.patch``). The drain takes a mask of the
  banks that operand reads and result writes take, and counts a cycle toward the guard only when
  its beat gets no bank and the mask holds one that it asks for. A cycle lost to the FILL neither
  counts nor restarts the count, so DOTs on other banks keep issuing while a FILL and a DRAIN
  share a bank (run R37). The hazards run ends with that case and bounds the spacing of the DOT
  responses.
- Documents (``dense/power/05_documents.patch``): the guard's counted denials, write after read
  against a DOT, the revision of each release, the check pairs and ``reg_ack`` at a core reset,
  commands during a BIST, the parity counters' cycle, test-mode resets, the running sum's
  truncation and a scale of ``0xFF`` in INT8.
- The guard's hold (``dense/power/06_guard_hold.patch``). A flop records whether the drain's beat
  waited on an operand read or a result write in the cycle before, and a full count holds DOTs
  only while it does, so DOTs behind the last read of a 16-block DOT on the DRAIN's bank issue
  back to back while the FILL keeps the bank (run R39). The hazards run ends with that case and
  bounds the gap between DOT responses from the 16-block DOT's response on; both guard cases run
  at three to five lanes (``07_guard_bench.patch``). The documents say what the guard holds
  (``08_documents.patch``).
- Layout (``dense/power/09_flow.patch``). The buffers of the north ports whose pins stand over
  the rows between the keep-out's ring and the macro row go to the nearer end of those rows, and
  the tree stage repairs setup on global routes, which see the detours round the keep-out and
  the macros (run R39).
- Sign-off configuration ``signoff/dpc_cluster_r32.toml``, with the locked limits of the dense
  tile, the feed points of 3.1, a ``[frozen]`` table from the 3.1 final DEF that keeps the ports,
  pins, pin order and outline, the faults of 3.1 planted on the copy, and the guard before its
  mend.
- Own checks, each with a bar and a refusal of a bad input: the standard cells' workload and idle
  power against 3.1 (``make check-power-workload``, ``check-power-idle``), every gate's enable at
  SS and FF after the tree and on the final database (``make check-gating``,
  ``check-gating-final``), and the IR load with the gated clock nets at the root's rate (``make
  gated-power``, ``ir-virus-gated``, ``ir-share-gated``, ``check-clock-drop-gated``). The power
  breakdown (``make power-breakdown``) and the workload estimate of a layout
  (``make power-estimate``) serve the records.

Figures
~~~~~~~

The figures are those of the delivered layout (run R39), and ``runs/r29_guard_hold.rst`` gives
them in full. In brief: sign-off's worst setup +25.7 ps and hold +9.7 ps, 61.6 mW at the workload of
which 27.3 mW standard cells, 4.9 mW of standard cells idle, 271 clock gates, IR at the gated
load 1.60% on VDD and 1.22% on VSS, macro bound up to 2.14% and 1.70%, clock cells 1.02% and
1.17%, share 0.86 and 0.83 point, skew 38.3 ps at SS, port-register spread 11.4 ps, SLVT 10.26%,
51,136 cells, 0 gcells over capacity at the bank 2/3 mouth and 21 in the band, no overflow.

Release run
~~~~~~~~~~~

Release 3.2 is commit ``6b43757``, built in run R40 (section "Release 1.4"), where the sign-off
command gave ``dpc_cluster_r32`` SIGNOFF PASS with 30 passed. Its final DEF (sha256 ``f90fd893``)
is that of the development run R39. Three of its project checks failed and stand in
``signoff/pending``, so 3.2 is not signed off. They are the views check on ``cmd_valid``'s
shift-mode hold, the band's congestion and the workload power. Earlier 3.2s were commit
``1db57ab`` (run R36), without the guard's mend, and ``f9fb7cb`` (run R38), with its first mend.

Open
~~~~

- The standard cells' workload power is 0.902 of 3.1's against the bar of 0.85. In the gating
  trial's estimate (run R34) the registers' clock pins fell from 8.7 to about 5.4 mW, but the
  clock tree above the gates still switches at every edge and the lanes' datapath works
  throughout the workload. Five settings were tried there. It stands in ``signoff/pending`` as
  ``power_workload``.
- The crossbar's operand words and the sequencer's head words (480 bits) keep their enable
  multiplexers for the same reset rule as the result words; their reset was left in.
- The band over the keep-out holds 21 gcells over capacity after the global router's repair,
  over the bar of 13 (3.0's figure), though detailed routing ends clean. Its count moves with the
  placement, and the attempts on it are listed with it in ``signoff/pending`` as
  ``congestion_band``.
- The SS shift-mode timing model gives ``cmd_valid``'s hold 17.3 ps less slack than flat timing
  (9.1 ps at FF), over the views check's 5.0 ps. The model is the pessimistic side, and the cause
  was not analysed. It stands in ``signoff/pending`` as ``views_shift_model_r32``.
- The tree is about 80 ps deeper than 3.1's at SS, and the clock tree draws 5.1 mW at the
  workload against 4.8 mW in 3.1, since the stream ports' buffers stand at the ends of the rows
  over the keep-out.
- The review table in the release's own documents names runs R35 and R36 for PR-1 to PR-5. On
  the delivered layout, run R40 ran again the checks that it names for a layout (sign-off, the
  gating checks, the IR checks at the gated load, the port-leaf report and the views check), and
  the views check of PR-5 fails there (above).

Release 3.1
-----------

Release 3.1 is the dense tile laid out again from the RTL of 3.0 (revision 5), in the same outline
with the same ports, pins, macro row, keep-out and bump array, and it replaces 3.0 as the dense
chip's netlist. 3.0 left the chip no share of the supply drop on VDD, and sign-off's hold at FF
was +0.4 ps. 3.1 leaves the chip 0.85 point on VDD and 0.83 on VSS, and holds +10.6 ps at FF
(``doc/dense_margins_layout.png``, drawn by ``make doc/dense_margins_layout.png``). It is not
signed off, since its shift-mode model misses the views check on one arc (section "Open"). The
integration notes, section "Release 3.1, the dense tile's margins", give what the chip sees.

Changes
~~~~~~~

The sources of 3.1 are the patches in ``dense/margins/``, applied to a copy of the 3.0 copy in
``build/release31/src``, whose own make lays it out (``make d31-layout``, ``d31-views``,
``d31-check-views``, ``d31-equiv``, ``d31-pins``). ``dense/margins/margins.mk`` holds the targets.
These are the changes from 3.0:

- Grid (``flow/pdn_grid.tcl``, ``flow/macro_straps.tcl``, ``flow/straps.tcl``). The M8 and M9
  mesh is 2.0 um wide at 6.0 um (1.6 um at 8.0 um), and one more M5 strap of each rail stands
  midway between the macro grid's over each element macro, added after placement so that the
  placement of 3.0 stays. The bumps keep the places of 3.0. The drop breakdown and the screening
  of 21 grids on the 3.0 layout (run R29) and the placement trial of five (run R30) chose them.
- Port reference and hold (``flow/cts.tcl``, ``flow/route.tcl``, ``flow/eco.tcl``,
  ``flow/final.tcl``). The routing, ECO and final stages read the constraints again on the
  extracted wires, so the port budgets count from sign-off's reference register; in 3.0 they
  counted from a band register 5 ps later at FF. The tree stage sizes the fill entry registers'
  subtrees to run about 3 ps earlier at FF, and gives those registers alone 16 ps of hold
  uncertainty for one more hold repair. ``u_fill_check``'s leaf does not move.
- Reports: the port registers by clock leaf (``flow/port_leaves.tcl``), the fill and
  command-link paths (``flow/port_paths.tcl``); the path classes read the constraints on the final
  parasitics.
- Specification and review table (``dense/margins/02_documents.patch``): the section "Dense tile
  margins (release 3.1)" derives the share c, the grid, the bumps, the port reference and hold and
  the skew; the review table holds DM-1 to DM-5 with the run or test that shows each.
- Sign-off configuration ``signoff/dpc_cluster_r31.toml``, with the locked limits of the dense
  tile, the feed points of ``signoff/dpc_cluster_r31.bumps.toml`` (``make d31-bumps``), a
  ``[frozen]`` table from the 3.0 final DEF that keeps the ports, pins, pin order and outline, and
  the faults of 3.0 planted on the copy.
- Own checks, each with a bar and a refusal of a bad input: the share left to the chip, drop,
  macro bound and clock cells (``make ir-share``), sign-off's hold at FF (``make d31-hold``), the
  drop-to-skew estimate in both modes (``make d31-ir-skew``), congestion at the bank 2/3 mouth and
  in the band (``make d31-congestion``), the macro and keep-out places (``make d31-macros``), and
  IR maps that record their layout and voltages (``make ir-map-check``). The drop-to-skew estimate
  now reads the parasitics before the constraints, for every release.
- Every IR map is drawn from its own release's IR run in the release run and names its layout,
  outline and run; the 3.0 maps committed with release 3.0 were those of 1.0.

Figures
~~~~~~~

The table of ``runs/r23_margins.rst`` gives the final figures against 3.0 (run R31). In brief:
sign-off's worst setup +14.7 ps and hold +10.6 ps, 64.7 mW at the workload, IR at 1.25 times
1.61% on VDD and 1.21% on VSS, macro bound up to 2.15% and 1.69%, clock cells 1.04% and 1.17%,
share left to the chip 0.85 and 0.83 point, skew 38.0 ps at SS, port-register spread 17.9 ps,
SLVT 8.97%, 53,026 cells, 0 gcells over capacity at the bank 2/3 mouth and 3 in the band, no
overflow.

Release run
~~~~~~~~~~~

Release 3.1 is built from commit ``0f71cbc``. ``SIGNOFF_FLAGS=--release make signoff`` from a
fresh clone with an empty build folder and 4 threads (run R32, 123.7 minutes) built 1.0 to 3.1 and
gave SIGNOFF PASS for all seven configurations, ``dpc_cluster_r31`` with 30 passed. Of the
project-check steps 141 passed and one failed, the views check of 3.1 on the shift model's
``rsp_ready`` arc (below). The final DEFs of 1.0 to 3.0 are byte for byte as released, and that of
3.1 (sha256 ``b1eeb083``) gave the figures of the development run R31. Commits after ``0f71cbc``
touch only the README, the documents in ``doc/`` and ``runs/``.

Open
~~~~

- The views check fails on one arc: the SS shift model gives ``rsp_ready``'s falling hold 5.2 ps
  less slack than flat timing (bar 5.0 ps), because the model writer cannot hold ``scan_en`` and
  ``test_mode`` inside the model and keeps the function-mode path. It stands in
  ``signoff/pending``, and it failed again in run R40.
- Skew at SS is 38.0 ps (23.1 ps in 1.3): the routed trunk is faster and the band subtrees slower
  than the tree's wire model, and the tree was not matched again.
- Each placement trial ran one placement, and the congestion counts vary from run to run.

Release 3.0
-----------

Release 3.0 is the dense tile: the function of release 1.3 at 909 ps, laid out anew from the RTL
to the GDS in a 1.4:1 outline of 173.124 x 123.660 um (21,409 um2, against 24,806 um2), with the
same ports, I/O budgets, clocks, modes and limits, and revision 5 in ID. Its pins keep the edges
and the order of 1.3, spread over the new edges (``doc/dense_layout.png``, drawn by ``make
doc/dense_layout.png``). The integration notes, section "Release 3.0, the dense tile", give 3.0
as the netlist and views of that chip and what the chip changes for it: the tile, the pin places
and the bump array.

Changes
~~~~~~~

The sources of 3.0 are the patches in ``dense/``, applied to a copy of the 1.3 copy in
``build/release30/src``, whose own make lays it out (``make d30-layout``, ``d30-views``,
``d30-check-views``, ``d30-equiv``, ``d30-pins``). ``dense/dense.mk`` holds the targets. These
are the changes from 1.3:

- RTL and model (``dense/01_rtl_model.patch``): revision 5 only. The trial (run R26) closed every
  path class by placement, sizing and threshold swaps, so no RTL change was taken.
- Flow (``dense/02_flow.patch``). The outline is fixed at 173.124 x 123.660 um. The element banks
  stand as four mirrored pairs along the north edge with the free 9.2 um at the west end, and the
  scale banks as a mirrored pair at the east edge, its top 24 um under the row, its channel open
  to the north; both were chosen from four placements compared at global route (run R26). Every
  pin keeps its edge, layer, shape and order from the 1.3 final DEF, spread over the new edge.
  Each north port's buffer stands under its pin. The bumps start at (8, 12) um. The spare
  clusters of the 1.2 plan (36 for the new area) are placed before the clock tree, and hold is
  repaired with RVT cells only. New reports: the scale paths (``flow/review_paths.tcl``), the
  density on rows (``flow/density.tcl``) and the congestion map (``scripts/congestion_map.py``).
- Specification, interface and review table (``dense/03_documents.patch``). The specification's
  section "Dense tile (release 3.0)" derives the outline, the keep-out on the new width, the
  macro places, the scale path and its stage table entry, the band over the keep-out, the pins,
  the bumps, the density on rows and the spares; the review table holds DT-1 to DT-5 with the run
  or test that shows each.
- Sign-off configuration ``signoff/dpc_cluster_dense.toml``, with the locked limits, the bumps of
  ``signoff/dpc_cluster_dense.bumps.toml`` (``make d30-bumps``), a ``[frozen]`` table from the 1.3
  final DEF that keeps the ports and the pin order, outline goals, and the 1.0 and 1.3 faults
  rebased on the copy.
- The floorplan check takes the level's utilization (``-level``): 54% for 1.0 to 2.0, 61% for
  3.0. The LEF pin check compares pins by edge and order in another footprint (``--size``).

Figures
~~~~~~~

The table of ``runs/r21_dense.rst`` gives the final figures against 1.3 (run R27). In brief:
setup at SS +11.5 ps (sign-off +24.8 ps), hold at FF +6.1 ps (sign-off +0.4 ps), minimum period
889.5 ps in the SS model, 64.5 mW at the workload, IR at 1.25 times 2.85% on VDD and 2.05% on VSS,
clock cells 1.71% and 1.63%, skew 38.9 ps at SS, port-register spread 15.8 ps, SLVT 9.2%, 52,777
cells with 576 spares, utilization 61.24% at the floorplan and 63.4% on the rows once placed,
no overflow.

Release run
~~~~~~~~~~~

Release 3.0 is built from commit ``b75a26e``. ``SIGNOFF_FLAGS=--release make signoff`` from a
fresh clone with an empty build folder and 4 threads (run R28, 87.7 minutes) built 1.0 to 3.0 and
gave SIGNOFF PASS for all six configurations, ``dpc_cluster_dense`` with 31 passed, and all 105
project-check steps passed. The final DEFs of 1.0 to 2.0 are byte for byte as released, and that
of 3.0 (sha256 ``e04176f6``) gave the figures of the development run R27. Commits after
``b75a26e`` touch only the README, the documents in ``doc/``, ``runs/`` and ``tools/README.rst``.

Open
~~~~

- Hold at FF is thin: sign-off's worst is +0.4 ps on ``fill_tdata`` inputs, and ``make
  ir-skew`` estimates -5.1 ps there with the 1.25 times drop. A hold repair margin of 15 ps on the
  routed block gave +12.6 ps but moved ``rsp_ready``'s hold arc in the SS shift model 5.2 ps from
  flat timing, over the views check's bar, and was not kept.
- VDD drop at 1.25 times is 2.85% at element bank 6, 0.15 points under the bar, and the macro
  bound reaches 2.67% to 3.43% at element bank 2, its top over the 3% bar if a macro's own grid
  carried its whole current to its worst pin (2.08% to 2.87% on 2.0). No other bump offset in
  the plan's range was tried.
- Skew at SS is 38.9 ps (23.1 ps in 1.3) and the port-register spread 15.8 ps (6.2 ps), within
  their bars of 80 and 30 ps.
- The trial ran one seed for each of four placements, and no placer density but 0.6.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade (833 ps at SS), a new implementation from the RTL to the GDS that
drops into the 1.3 tile. It keeps the outline, keep-out, pins, ports and I/O budgets in
picoseconds of 1.3, carries the function of 1.3 and reads revision 4 in ID. Its drain counts
toward the starvation guard only the cycles that operand reads and result writes take from it, a
full count holds DOTs only in the cycles after such a denial, and its core enters reset only once
the stream gates' synchronizer holds it too. It keeps the macro
row, keep-out and pins and is laid out anew (``doc/grade_layout.png``, drawn by ``make
doc/grade_layout.png``). The integration notes, section "Release 2.0, the 1.2 GHz
part", give 2.0 as the netlist and views of the 1.2 GHz part and what the chip changes for it,
which is nothing at the tile or the pins.

Changes
~~~~~~~

The sources of 2.0 are the patches in ``grade/``, applied to a copy of the 1.3 copy in
``build/release20/src``, whose own make lays it out (``make g20-layout``, ``g20-views``,
``g20-check-views``, ``g20-equiv``, ``g20-pins``). ``grade/grade.mk`` holds the targets. These
are the changes from 1.3:

- RTL (``grade/02_rtl.patch``). Each change is called for by a path report of the trial at 833 ps
  (run R23). The stream gates take their reset from a synchronizer of their own in the bank band
  (review finding GR-3). The fill engine's next states are selected by ``fill_tvalid``, and the
  fill port bits are written into the first free entry whether a beat comes or not. The drain
  output register and its buffer became one three-entry queue read at its head. The parity check
  trees are registered at their second level with the pair still in cycle ``t + 1`` (GR-1). No
  lane stage and no port's cycle behaviour changed (GR-2). In the trial the 1.3 RTL placed at
  -78.8 ps and the frozen RTL at -17.3 ps (2.1%).
- Flow (``grade/04_flow.patch``). The pins are taken from the 1.3 final DEF and read back, 41
  spare clusters are placed before the clock tree with SLVT twins of a NAND2, an AOI22, an AO22
  and a buffer (GR-4), hold is repaired with RVT cells only, each port's buffer is restored after
  repair, and the shift-mode Liberty models are written with ``scan_en`` free (integration notes,
  section "Release 2.0, the 1.2 GHz part").
- Specification, interface and review table (``grade/05_documents.patch``). They give the
  budgets at 833 ps, the fill and drain paths, the stream reset, the spares at 833 ps, revision
  0x04, and rows GR-1 to GR-5 with the run or test that shows each (run R24).
- The drain's starvation guard and the core reset (``grade/06_guard_reset.patch``). The guard
  counts as in 3.2. The core's reset is the AND of the core synchronizer's reset and the stream
  synchronizer's second stage, so the stream gates are closed from its first cycle even when the
  two synchronizers take the falling pin an edge apart (run R37). The hazards run ends with the
  guard's case, and the core_reset run with two resets at the stream gates, which the checkers'
  run repeats with the stream synchronizer held an edge late, and with a reset in test mode.
- Spare plan (``grade/07_spares.patch``). A cluster that falls between two macro halos goes to the
  nearest clear point, and cells that the move leaves out of reach get a cluster of their own.
- Documents (``grade/08_documents.patch``): the guard's counted denials, the core reset and the
  stream gates, and the corrections that 3.2's documents carry where 2.0 has the same text.
- The guard's hold (``grade/09_guard_hold.patch``, ``10_guard_bench.patch``,
  ``12_documents.patch``), as in 3.2.
- Layout netlist (``grade/11_layout_netlist.patch``, ``grade/guard_netlist.py``). The layout takes
  the synthesis of 2.0 as released (``grade/01`` to ``08``, built by ``make g20-guard-netlist``
  in ``build/release20/released``) with the guard's hold added as three gates: a flop and an AND2
  for ``dot_waiting`` and a NOR2 for ``starved`` in place of its inverter. The synthesis of the
  mended RTL placed and routed 55 to 167 ps short of 833 ps in four layouts (run R39), while this
  netlist lays out as the release did. The equivalence proof holds it to the mended RTL, whose
  own synthesis stays the reference of the proofs and of sign-off.
- Sign-off configuration ``signoff/dpc_cluster_1g2.toml``. It holds the grade's locked limits, a
  ``[frozen]`` table from the 1.3 final DEF that keeps ports, pins, pin order and outline, the
  1.0 and 1.3 planted faults rebased on the grade's sources, and the guard and the core reset
  before their mends.

Release run
~~~~~~~~~~~

Release 2.0 is commit ``6b43757``, laid out in run R40 and signed off in run R41 (section "Release
1.4"), which gave ``dpc_cluster_1g2`` SIGNOFF PASS; every project check of 2.0 passed in R40. Its
final DEF (sha256 ``c51b0573``) is that of the development run R39. Earlier 2.0s were commit
``b14c1ba`` (run R25), without the guard's and the core reset's mends, and ``f9fb7cb`` (run R38),
with their first mends.

Figures
~~~~~~~

The limits are those of 1.3 apart from the period. Figures are sign-off's unless the row says
otherwise. The IR rows are the project's 1.25x run (``make ir-virus``) with its macro bound, and
the clock-cell drop row is ``make check-clock-drop`` on sign-off's own IR maps at the workload's
power. The model's minimum period is the one that the SS function model gives ``core_clk``, and
sign-off's is the period less its worst setup slack at SS. The 2.0 figures are those of the
delivered layout (run R39).

================================  ===========================  ===========================
figure                            release 1.3 (R22)            release 2.0 (R39)
================================  ===========================  ===========================
period of ``core_clk``            909 ps                       833 ps
setup, function, SS / TT / FF     +12.4 / +118.1 / +173.1 ps   +2.4 / +90.7 / +137.1 ps
hold, function, SS / TT / FF      +24.7 / +16.2 / +9.4 ps      +27.3 / +16.3 / +10.3 ps
setup, shift, SS / TT / FF        +3,562 / +3,703 / +3,781 ps  +3,550 / +3,674 / +3,740 ps
hold, shift, SS / FF              +24.7 / +9.4 ps              +27.3 / +10.3 ps
minimum period at SS, model       899.9 ps                     822.5 ps
minimum period at SS, sign-off    896.6 ps                     830.6 ps
workload power, TT                62.7 mW (32.1 in macros)     70.9 mW (36.8 in macros)
leakage of the cells, TT          0.063 mW                     not read
IR at 1.25x, VDD / VSS            1.97% / 1.84%                2.27% / 1.99%
  bounded from the macro pins     1.90-2.44%, 1.73-2.12%       2.08-2.87%, 1.87-2.42%
  at clock buffers and gates      1.38% / 1.21%                1.55% / 1.57%
clock-cell drop, sign-off's IR    1.13% / 1.05%                1.24% / 1.29%
core clock skew, SS / FF          23.1 / 18.4 ps               18.9 / 19.8 ps
  with the 1.25x drop (estimate)  26.2 / 18.7 ps               24.0 / 19.7 ps
port-register spread, SS / FF     6.2 / 7.5 ps                 8.9 / 6.4 ps
SLVT cells, spares counted        11.34%                       12.58%
placed cells, cell area           52,877, 7,445.3 um2          53,882, 7,551.4 um2
spares, logic cell to a cluster   638 left, 21.89 um           820 (164 SLVT), 21.04 um
================================  ===========================  ===========================

Closed
~~~~~~

- The 1.2 GHz grade, from the trial of the 1.3 RTL at 833 ps by path class to a frozen RTL placed
  within 2.1% of the period, laid out by its own flow in the 1.3 tile and signed off under the
  release bars with its ``[frozen]`` table from the 1.3 final DEF (ports, pins, pin order,
  outline) and five planted faults rebased on its sources. The LEF footprint and signal pins equal
  those of 1.3 (``make g20-pins``, which ``make g20-pins-bad`` shows failing on a pin moved a
  track), and so do the pins in the DEF (``check-pins`` and ``check-pins-bad`` in the copy).
- Every project check runs on 2.0 as on 1.3. These are scan shift through all eight chains with
  the spares counted apart, skew and port spread, the 1.25x IR run with the macros at 3.27 and
  1.64 mW and its macro bound, the clock-cell drop, SLVT with the spares, ir-skew, spare distance
  and its refusal, the views and their checks, the white-box checkers, the four-state reset run
  and the wrap proof. The 2.0 netlist is proven equal to the 2.0 RTL.
- Review findings GR-1 to GR-5 each have their run or test (run R24).

Open
~~~~

No check fails on these.

- The shift-mode timing models are written with ``scan_en`` free, because with it held at 1 the
  model writer gave ``fill_tlast`` checks 5.2 and 6.6 ps worse than flat timing under the same
  constraints on the layout of run R24. The cause inside the model writer was not found. The models are checked against
  flat timing with ``scan_en`` at 1 (largest difference 4.2 ps).
- Sign-off's setup slack at SS is +2.4 ps, and the drop-to-skew estimate leaves +0.3 ps of it. No
  ECO was run for more margin.
- The worst path of each class (``make g20-classes-final``) and the paths of each review finding
  by stage (``make g20-review-paths``) were not reported on the delivered layout. Those committed
  (``runs/r28_grade_worst_paths.txt``, ``runs/r28_grade_review_paths.txt``) are of the layout of
  run R37, and the review table in the release's own documents names run R24 as 2.0's final
  layout.
- The IR share left to the chip at 1.25 times shrinks to 0.73 points on VDD by the worst drop alone
  (1.3: 1.03), with the macros' typical-only models and estimated power. Counted with the macro
  bound and the clock cells, as the integration notes do from release 3.1, it is 0.13 points
  (1.3: 0.56).
- Sign-off's mutant draw on the grade's RTL leaves a second survivor beside the lane valid mutant,
  the reset value of ``update_step`` in lane 1's normalization set to 1 (19 of 20 caught in
  control logic). Read in the RTL, it updates the running sum once after a reset and holds the
  lane's clock gate open for that cycle, and the next DOT's first block takes zero in place of the
  running sum, so no port shows it. The locked bench was not changed.
- The trial's RTL steps 2 to 4 were run in a development folder, so only the 1.3 RTL at 833 ps
  (``make g20-trial``) and the frozen RTL can be rebuilt by make.

Release 1.3
-----------

Release 1.3 adds CONTROL bit 4, which clears BUSY_CYCLES alone, so that the firmware can restart
its utilization count without clearing the parity-error and completion counts that the error
handler reads. Bit 3 still clears all four counters, both bits in one write act, and ID reads
revision 3. The change rewires two spare cells of release 1.2 by metal alone
(``doc/busy_clear_spares.png``).

Changes
~~~~~~~

The patches in ``eco/busy_clear/`` change the RTL, the interface and specification, the reference
model and the bench of a copy of the 1.2 copy (``build/release13/src``). The bench's regs run
checks bit 4 alone in mid-count while busy, bits 3 and 4 together in traffic, a clear in a busy
cycle, the other three counters left as they were, and ID 0x03. It checks them against the model,
on the RTL and, in sign-off, on both netlists.

The change is made on the routed 1.2 database as a production metal-only ECO. Every cell, fill
included, stays where 1.2 put it. The change list (``eco/busy_clear/changes.tsv``) wires in two
spares of cluster c05 at the register block. Its AOI22 takes the place of a NOR2 in the busy
count's clear decode, now fed by bit 3 or bit 4, and its AO22 sets bit 0 of the read data on an ID
read. ``make r13-equiv`` proves the 1.3 netlist equal to the 1.3 RTL.

The stages of ``eco/busy_clear/`` each read and write their own files. They move the listed pins,
cut the old wires back on the allowed masks, route the two new nets and six branches to old nets
on M2 and M3 with every other net held as it is, splice the new wiring in, check the design rules
round the change and then run the 1.0 final stage and the GDS (``make r13-layout``, about two
minutes). The cells' pins are on M1, so each new via draws its pad on M1, and the change touches
five masks, M1, V1, M2, V2 and M3. ``make r13-masks`` holds the wiring of every other mask, the
cells and the special nets to 1.2.

Sign-off's configuration ``signoff/dpc_cluster_r13.toml`` keeps the ports, base layers,
placement, pins, pin order, outline and clock tree of the 1.2 final database and holds every
other mask. Its goals are no cell added, removed, resized or moved and at most 20 nets rerouted
(twice the change list's 10). Its two ``[[fault]]`` entries plant the likely wrong fixes, bit 4
clearing all four counters and bit 3 no longer clearing BUSY_CYCLES, and the bench fails each.
The record of run R21 gives the development of the change, with the change list, the masks, each
new net's length, load, slew and slack, and the worst paths before and after.

Release run
~~~~~~~~~~~

Release 1.3 is built from commit ``89a68d5``. ``SIGNOFF_FLAGS=--release make signoff`` from a
fresh clone with an empty build folder rebuilt releases 1.0, 1.1 and 1.2 and then the 1.3 change
on the 1.2 database, and ran the four sign-offs with the release bars and every project check on
each, in 135 minutes (run R22). All four configurations gave SIGNOFF PASS with nothing open
(``dpc_cluster``, ``dpc_cluster_eco`` and ``dpc_cluster_r12`` with 30 checks passed each,
``dpc_cluster_r13`` with 31), and all 63 project-check steps passed. The four final DEFs are byte
for byte those of the development builds, so 1.0, 1.1 and 1.2 came out as released. Sign-off
counted no cell added, removed, resized or moved and 10 nets rerouted. Against 1.2 the worst
setup slack at SS moved by 0.4 ps and hold by at most 0.4 ps, and the power and IR figures did not
move. The commits after ``89a68d5`` up to the record of run R22 touch only the README, the
integration notes and the run records.

Figures
~~~~~~~

Figures come from run R22. The distance is to the nearest complete cluster of the spares that
remain.

=======================================  ====================  =============================
target                                   limit                 release 1.3 (R22)
=======================================  ====================  =============================
setup, function, SS / TT / FF            0 ps or more          +12.4 / +118.1 / +173.1 ps
hold, function, SS / TT / FF             0 ps or more          +24.7 / +16.2 / +9.4 ps
setup and hold, shift, SS / FF           0 ps or more          +3,562 / +9.4 ps
throughput per lane                      8.0 products a cycle  8.0 (32 with four lanes)
SLVT cells                               35% at most           11.3%
static IR drop per rail, power virus     2.4% at most          1.47% (10.3 mV)
  at 1.25 times the power virus          3% at most            1.97% VDD, 1.84% VSS
  the same, bounded from the macro pins  3% at most            1.90-2.44%, 1.73-2.12%
  at clock buffers and gates, 1.25x      2% at most            1.38% VDD, 1.21% VSS
core clock skew, SS / FF                 80 ps at most         23.1 / 18.4 ps
  with the 1.25x drop at clock cells     80 ps at most         26.2 / 18.7 ps (estimate)
port-register spread, SS / FF            30 ps of the mean     6.2 / 7.5 ps
DRC, router markers                      none                  0, 0
LVS                                      clean                 clean
placed standard cells                    about 50,000          52,237, 640 spares, 10 macros
outline                                  24,806 um2 at most    the same as 1.0 (frozen)
ECO: cells moved / added                 0 / 0                 0 / 0
ECO: masks changed, nets rerouted        base layers frozen,   M1, V1, M2, V2, M3, 10 nets
                                         20 nets at most
logic cell to a spare cluster            25 um at most         21.9 um (2 spares used)
power virus (the workload) power         (estimate)            62.7 mW, 32.1 mW of it macros
hand-off views                           as planned            all built and read back
=======================================  ====================  =============================

The new read path to ``read_hold[0]`` passes the AO22 and is now the block's worst setup path at
SS in the flow's timing (+9.1 ps against +15.0 ps in 1.2), while sign-off reads +12.4 ps for the
block. The x1 spares drive their new nets of 10.4 and 11.4 um (2.7 and 3.0 fF) with a slew of 48
and 75 ps at SS, so the plan's claim that an x1 spare drives a net of its reach needs no buffer
holds on this example.

Closed
~~~~~~

- CONTROL bit 4 and revision 3, specified, modelled and checked by the bench against the model,
  with two planted wrong fixes that the bench fails (sign-off's faults check).
- The first fix made with the spares, as a metal-only change of the routed 1.2 database. Two
  spares of cluster c05 are wired in by a readable change list, no cell is added, removed, resized
  or moved, the wiring of five masks changes and every other mask is held (``make r13-masks``,
  which ``make r13-masks-bad`` shows failing when V2 and M3 may not change). ``make
  r13-wires-cases`` runs the wire surgery on small good and bad cases. The 1.3 netlist is proven
  equal to the 1.3 RTL and the 1.2 netlist is not. Every project check runs on 1.3 as on 1.2, the
  spare distance over the 638 spares that remain (21.9 um to the nearest complete cluster, ``make
  r13-spare-distance``, which refuses a used spare that the layout lacks).
- The plan's claim that an x1 spare drives a net of its reach without a buffer is measured on the
  two routed nets (slew 48 and 75 ps at SS over 10.4 and 11.4 um).
- The release copies are refreshed in place by content, so their own build folders, and the 1.1
  synthesis that the 1.1 and 1.2 sign-offs read, survive a change of any project file, and the
  1.1 copy's synthesis follows each refresh. The view steps of 1.1 remove views of another layout,
  as those of 1.2 and 1.3 do.

Open
~~~~

No check fails on these.

- The bench cannot tell in which core cycle a write of CONTROL bit 4 alone lands, since the
  register crossing leaves it free, so a bit 4 clear that also counted its own busy cycle would
  pass every run. The bit 3 check pins its cycle by COMPLETED, which bit 4 leaves alone. The
  equivalence proof against the 1.3 RTL covers the netlist.
- The old wire from ``u_regs/eco_189_`` to ``read_hold[0]`` is cut on M3 just above the flop,
  below its first V3 via, so the rest of it (16 statements, climbing to M6 and back down to the
  cut) stays on that net as a dead end, which the extraction and the timing include. The NOR2
  ``u_regs/eco_253_`` that the AOI22 replaces stays in place with no load. The read path through
  the new AO22 is now the block's worst setup path at SS in the flow's timing (+9.1 ps, while
  sign-off's worst is +12.4 ps).
- The scratch routing session reports about 36 markers where a branch meets its net's held wires,
  which are one net in the layout. The joined layout is checked round the change, and in full by
  the final stage and by sign-off's DRC and LVS. The masks check compares the components, special
  nets and every net's wiring, not the via definitions or rows.

Release 1.2
-----------

Release 1.2 adds spare cells to the routed database of release 1.1 as a change of the base layers
with no change of function, so that from the chip's next base-layer tapeout a fix of the block can
be made in metal alone. It adds 640 spare cells in 40 clusters over the whole core
(``doc/spares.png``).

Spare plan
~~~~~~~~~~

The 1.2 copy of "dpc_cluster specification", section "Spare cells", derives the plan (the patch
in ``eco/spares/``, read in ``build/release12/src/doc``). A cluster holds 16 regular-threshold
cells for the fixes that a metal-only change would need. They are two scan flops, the kit's flop
with a reset, NAND2, NOR2, AOI22, OAI22, AO22, XOR2, XNOR2, two inverters, two buffers, and a
tie-high and a tie-low cell that hold every spare input. One cluster stands at the centre of each
control unit (sequencer, register block with its crossing, address generators, the two parity
checkers, BIST), a 20 um lattice covers the lanes, the crossbar and the bank-port band, and
further clusters cover what is left, none at a channel mouth, in the keep-out or in a macro halo.
That gives 40 clusters and 640 spares (1.23% of the cells), with every placed logic cell within
25 um of a cluster's centre. Spare outputs are open, the spare flops' clocks are tied low and in
no chain, and every spare and its tie nets are marked do-not-touch.

Layout
~~~~~~

The stages of ``eco/spares/`` each read and write a database of their own. The fill comes out of
the 1.1 final database, the clusters are placed in free sites with every 1.1 cell locked, the ties
are connected, only the 80 tie nets are routed, and the 1.0 final stage puts the fill back and
writes the netlist before the GDS. ``make spare-layout`` runs them in about a minute.

``signoff/dpc_cluster_r12.toml`` takes the same locked limits and the 1.1 design, and a
``[frozen]`` table from the 1.1 final database (ports, placement, pins, pin order, outline, clock
tree and logic). The spares are excepted from it by name, since both comparisons count each spare
flop as an added register. Its own goals are no cell moved, at most 1,280 added (twice the plan's
640 spares) and the 1.0 outline. The 1.2 netlist is proven equal to the 1.1 RTL (``make
spare-equiv``), and ``make spare-distance`` measures the distance of every logic cell to its
nearest cluster on the final DEF and fails above 25 um (``make spare-distance-bad`` shows it
failing). The record of runs R17 to R19 gives the spares, with the distance, power, IR and the
worst paths before and after.

Release run
~~~~~~~~~~~

Release 1.2 is built from commit ``7e22066``. ``SIGNOFF_FLAGS=--release make signoff`` from a
fresh clone with an empty build folder rebuilt release 1.0, the 1.1 ECO on its database and the
1.2 spares on the 1.1 database, and ran the three sign-offs with the release bars and every
project check on each, in 110 minutes (run R20). All three configurations gave SIGNOFF PASS with
nothing open (``dpc_cluster``, ``dpc_cluster_eco`` and ``dpc_cluster_r12``, 30 checks passed
each), all 46 project-check steps passed, and the three final DEFs are byte for byte those of the
development builds. Sign-off counted 640 cells added, none moved, removed or resized, and 302 nets
rerouted (the 80 tie nets and the neighbours that the router moved). Against 1.1 the worst slack
of each corner moved by at most 1 ps, the workload power by 5 uW and the IR figures not at all.
The commits after ``7e22066`` up to the record of run R20 touch only the README, the integration
notes and the run records.

Figures
~~~~~~~

Figures come from run R20, which also gives the skew with the 1.25x drop of releases 1.0 and 1.1.

=======================================  ====================  =============================
target                                   limit                 release 1.2 (R20)
=======================================  ====================  =============================
setup, function, SS / TT / FF            0 ps or more          +12.8 / +118.1 / +173.1 ps
hold, function, SS / TT / FF             0 ps or more          +25.1 / +16.2 / +9.4 ps
setup and hold, shift, SS / FF           0 ps or more          +3,563 / +9.4 ps
throughput per lane                      8.0 products a cycle  8.0 (32 with four lanes)
SLVT cells                               35% at most           11.3%
static IR drop per rail, power virus     2.4% at most          1.47% (10.3 mV)
  at 1.25 times the power virus          3% at most            1.97% VDD, 1.84% VSS
  the same, bounded from the macro pins  3% at most            1.90-2.44%, 1.73-2.12%
  at clock buffers and gates, 1.25x      2% at most            1.38% VDD, 1.21% VSS
core clock skew, SS / FF                 80 ps at most         23.1 / 18.4 ps
  with the 1.25x drop at clock cells     80 ps at most         26.2 / 18.7 ps (estimate)
port-register spread, SS / FF            30 ps of the mean     6.2 / 7.5 ps
DRC, router markers                      none                  0, 0
LVS                                      clean                 clean
placed standard cells                    about 50,000          52,237, 640 spares, 10 macros
outline                                  24,806 um2 at most    the same as 1.0 (frozen)
ECO: cells moved / added                 0 / 1,280             0 / 640
logic cell to a spare cluster            25 um at most         20.3 um
power virus (the workload) power         (estimate)            62.7 mW, 32.1 mW of it macros
hand-off views                           as planned            all built and read back
=======================================  ====================  =============================

Closed
~~~~~~

- Spare cells in 40 clusters, derived in the specification from the fixes that a metal-only
  change would need and placed from the data flow, with every logic cell within 20.3 um of a
  cluster (limit 25 um, ``make spare-distance``). ``make spare-distance-bad`` shows the check
  failing on a layout without its busiest cluster, with a spare moved out of its cluster, with a
  kind missing and on broken inputs. The 1.2 netlist is proven equal to the 1.1 RTL, passes gate
  simulation and its own sign-off with the ``[frozen]`` table and goals, and every project check
  runs on it as on 1.1. The integration notes give the spares' kinds, counts and places.
- The difference between the project's IR run and sign-off's on VDD was traced (run R16). Both
  use the same feed points and powers. Sign-off takes M7's resistance for M8 and M9, which the
  kit leaves out, where the project takes the extraction rules' lower values, and sign-off joins
  each macro's 55 supply stripes at one node, which moves the current to the stripes nearest the
  core's grid. The second outweighs the first on VDD, and on VSS the two happen to cancel at the
  worst nodes. The project's model is kept, since the macro's abstract shows separate stripes,
  each reached through its own vias, and its figure is the higher one.
- ``make ir-skew`` runs on the database of every release in ``make signoff``.
- The ECO's make rules name no message code of a tool. The synthesis summary line is
  ``SYNTH_SUMMARY`` in ``tools/tools.mk``.

Open
~~~~

No check fails on this.

- The spare flops' clocks are tied low, so no timing view or check times them. Sign-off's frozen
  check of 1.2 counts each spare flop as an added register in the logic and the clock tree, so
  ``spare_*`` is excepted there by name, and the equivalence proof stands in for the logic. The
  1.2 configuration, like that of 1.1, lists no ``[[fault]]``.

Release 1.1
-----------

Release 1.1 is an ECO on the routed database of release 1.0. It adds the read-only register
BUSY_CYCLES at 0x08, a 32-bit wrapping count of the ``core_clk`` cycles in which STATUS bit 0
(sequencer busy) is 1, cleared by the core reset and by CONTROL bit 3 with the other three
counters, and sets the revision in ID bits 7:0 to 0x02. Software tells the two netlists apart by
that revision. The layout is that of 1.0 with 227 cells added, most of them beside the register
block at the west edge (``doc/eco_register_block.png``).

Changes
~~~~~~~

The 1.0 RTL, documents and layout scripts stay as they are, and ``make`` still rebuilds the 1.0
database. The release 1.1 changes to the RTL, the interface and the specification, the reference
model and the testbench are the patches in ``eco/``, which make applies to a copy of the project
in ``build/release11/src`` (``make eco-source``). The 1.1 documents are read there.

The added logic is synthesized alone and spliced into the 1.0 final database as gates, in stages
that each read and write a database of their own (``eco/eco.mk``). The gates are placed in free
sites beside the register block with every 1.0 cell locked, each new flop is clocked from the
nearest leaf of the register block's clock tree, the 32 new flops are scan flops stitched four to
a chain (870 flops a chain, 869 in the last), only the changed nets are routed, and the repair
sizes and buffers without moving anything. ``signoff/dpc_cluster_eco.toml`` takes the same locked
limits and a ``[frozen]`` table from the 1.0 final database (ports, placement, pins, pin order,
outline). Its own goals are no cell moved, at most 500 added against an estimate of 250, and the
1.0 outline. Sign-off counted 227 cells added, none moved, removed or resized, and 556 nets
rerouted. The record of runs R12 to R14 gives the ECO, with the new flops' clock arrival, the
worst paths before and after, and the picture of the placement round the register block.

Release run
~~~~~~~~~~~

Release 1.1 is built from commit ``230a4c6``. ``SIGNOFF_FLAGS=--release make signoff`` from a
fresh clone with an empty build folder rebuilt release 1.0 and then the ECO on its database, and
ran both sign-offs with the release bars and every project check on each, in 82 minutes (run
R15). Both configurations gave SIGNOFF PASS with nothing open (``dpc_cluster`` and
``dpc_cluster_eco``, 30 checks passed each), all 27 project-check steps passed, and both final
DEFs are byte for byte those of the earlier builds. The 1.0 configuration and its figures are
those of the release.

Figures
~~~~~~~

Figures come from run R15 unless the row names another.

=======================================  ====================  ==============================
target                                   limit                 release 1.1 (R15)
=======================================  ====================  ==============================
setup, function, SS / TT / FF            0 ps or more          +11.8 / +118.5 / +173.1 ps
hold, function, SS / TT / FF             0 ps or more          +24.2 / +16.6 / +9.4 ps
setup and hold, shift, SS / FF           0 ps or more          +3,563 / +9.4 ps
throughput per lane                      8.0 products a cycle  8.0 (32 with four lanes)
SLVT cells                               35% at most           11.5%
static IR drop per rail, power virus     2.4% at most          1.47% (10.3 mV)
  at 1.25 times the power virus          3% at most            1.97% VDD, 1.84% VSS
  the same, bounded from the macro pins  3% at most            1.90-2.44%, 1.73-2.12%
  at clock buffers and gates, 1.25x      2% at most            1.38% VDD, 1.21% VSS
core clock skew, SS / FF                 80 ps at most         23.1 / 18.4 ps
  with the 1.25x drop at clock cells     80 ps at most         26.2 / 18.7 ps (R20, estimate)
port-register spread, SS / FF            30 ps of the mean     6.2 / 7.5 ps
DRC, router markers                      none                  0, 0
LVS                                      clean                 clean
placed standard cells                    about 50,000          52,237 and 10 macros
outline                                  24,806 um2 at most    the same as 1.0 (frozen)
ECO: cells moved / added                 0 / 500               0 / 227
power virus (the workload) power         (estimate)            62.7 mW, 32.1 mW of it macros
hand-off views                           as planned            all built and read back
=======================================  ====================  ==============================

Closed
~~~~~~

- BUSY_CYCLES and revision 2, specified, modelled and checked by the bench against the model in
  the busy, idle and back-pressure runs, across a clear in mid-count, after the core reset and in
  the ID read, on the RTL and both netlists of the ECO. The 32-bit wrap, which no simulation
  reaches, is proven on the RTL (``make proof-busy-wrap``, which refuses a saturating copy), and
  the ECO netlist is proven equal to the patched RTL (``make eco-equiv`` and sign-off's equiv and
  rtl checks).
- The ECO passes its own sign-off with its ``[frozen]`` table and goals, and every project check
  runs on it as on 1.0 (scan shift through all eight chains, skew and port spread, clock-cell
  drop, SLVT, the 1.25x IR run and its macro bound, the views and their checks, the white-box
  checkers and the four-state reset run on the patched RTL).
- The workload run is named as the power virus in the specification, and the 1.25x IR run holds
  each macro to at least its figure. The record of run R11 gives each macro's power in the window.
- The drop at the macros is bounded from their supply stripes, vias and straps (``make
  ir-macro-bound``). The solver was found to spread each macro's current along its stripes, not to
  join it at one node, and the tables give the solver's figure with the bound beside it.

Open
~~~~

No check fails on these.

- The counter's bits 18 to 31 never toggle in simulation, so a stuck-at fault there would survive
  the bench. The wrap proof covers the RTL and the equivalence proof the gates. The wrap proof
  starts ``dpc_regs`` alone from a preset count, not the whole block from reset.
- Six of the eight scan links that take the new flops run from the lanes to the register block at
  the west edge and back, up to 150 um each way, buffered at both ends. The ECO's configuration
  lists no ``[[fault]]``, because the planted faults concern the lanes and the BIST, which the ECO
  leaves as they are, and are judged in the 1.0 configuration.

Release 1.0
-----------

Release 1.0 is the block of the chip's 1.1 GHz part (``core_clk`` 909 ps). Its routed layout has
the ten SRAM macros in mirrored pairs along the north edge and the keep-out of the thermal monitor
a third of the width in from the west edge (``doc/layout.png``).

Release run
~~~~~~~~~~~

Release 1.0 is built from commit ``5722bb9``. ``make signoff`` from a fresh clone with an empty
build folder rebuilt every stage from the RTL to the GDS and the hand-off views, ran the sign-off
command with ``--release`` and then every project check, in 33 minutes (run R10). The sign-off
command gave SIGNOFF PASS with nothing open, and every project check passed. The RTL and the
outline (186.354 x 133.110 um, 24,806 um2, now among the specification's limits) are those of the
RTL freeze at commit ``7d3fc10``. The layout scripts changed since only in making the core M5
pitch a setting, whose default gives the same grid, so the layout is the one of run R07. Later
commits leave the 1.0 RTL and layout scripts as they are, and run R15 rebuilt the same 1.0 layout
byte for byte and signed it off again.

RTL freeze is declared at commit ``7d3fc10``. Later RTL changes need a reason from a report, a
review or a failing test, and go in as an ECO, as release 1.1 did.

Figures
~~~~~~~

Figures come from run R10 unless the row names another. The skew with the 1.25x drop comes from
run R20.

=======================================  ====================  =================================
target                                   limit                 release 1.0 (R10)
=======================================  ====================  =================================
setup, function, SS / TT / FF            0 ps or more          +11.3 / +118.6 / +174.5 ps
hold, function, SS / TT / FF             0 ps or more          +23.4 / +16.6 / +9.4 ps
setup and hold, shift, SS / FF           0 ps or more          +3,581 / +9.4 ps
throughput per lane                      8.0 products a cycle  8.0 (32 with four lanes)
SLVT cells                               35% at most           11.5%
static IR drop per rail, power virus     2.4% at most          1.47% (10.3 mV)
  at 1.25 times the power virus          3% at most            1.97% VDD, 1.84% VSS (R11)
  the same, bounded from the macro pins  3% at most            1.90-2.43%, 1.73-2.11% (R11)
  at clock buffers and gates, 1.25x      2% at most            1.38% VDD, 1.21% VSS (R11)
core clock skew, SS / FF                 80 ps at most         23.1 / 18.4 ps
  with the 1.25x drop at clock cells     80 ps at most         26.2 / 18.7 ps (R20, estimate)
port-register spread, SS / FF            30 ps of the mean     6.3 / 7.5 ps
DRC, router markers                      none                  0, 0
LVS                                      clean                 clean
placed standard cells                    about 50,000          52,010 and 10 macros
outline                                  24,806 um2 at most    186.354 x 133.110 um (24,806 um2)
power virus (the workload) power         (estimate)            62.6 mW, 32.1 mW of it macros
hand-off views                           as planned            all built and read back
=======================================  ====================  =================================

Power virus and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

.. image:: ir_small.png
   :width: 500
   :alt: static IR drop of VDD and VSS at 1.25 times the power virus

The power virus of the requirements is the bench's workload run (``test=workload``), with all four
lanes on random data, the banks accessed each cycle and both streams moving. The small map gives
the static IR drop of both rails at 1.25 times its power (``make ir-virus``, drawn by ``make
ir-maps``). The full maps, with a scale in mV and percent of the supply and the macro and keep-out
outlines, are ``doc/ir_vdd.png`` and ``doc/ir_vss.png``. The drop is lowest over the bumps and
highest at the macros along the north edge.

Run R11 holds each macro to at least its figure of the specification (3.0 mW for a 256 x 64, 1.5
mW for a 256 x 32) before the factor of 1.25. Every macro already stands above its figure once the
limits file's addition is counted, so the figures are those of R10. The table gives the solver's
figure, which is the worst node of the macro's own M4 supply stripes with its current spread
evenly over them. Beside it stands the bound of ``make ir-macro-bound``, which takes the same
current through the pins, vias and straps of every macro, from none of it running along the
stripes to each stripe's whole share drawn at its far end (1.90 to 2.43% on VDD, 1.73 to 2.11% on
VSS).

The record of run R09 gives the hot spots that were cleared (the lanes round the keep-out and the
lane clock gates, by halving the core M5 pitch), with the drop and the timing before and after,
the five worst places of each rail and the estimate of the skew that the drop adds. The
integration notes give the hand-off views, how each was made and checked, and the block's share
of the IR budget.

Closed
~~~~~~

These were closed between the first full sign-off (run R04) and the release.

- The frozen outline is in the specification's limits and held by sign-off's goals check.
- Static IR at 1.25 times the power virus is run on the final database, not scaled, and ``make
  signoff`` fails above 3% per rail or 2% at a clock cell.
- The SRAM models take a stuck cell that the bench selects, and ``test=bist`` checks that BIST
  names the failing bank and passes again once the cell is clear, on the RTL and both netlists.
  The BIST compare mutant is now caught.
- White-box checkers fail a lane beat that no DOT issued, an accumulate loop other than one cycle,
  and an operand path other than three stages. Three ``[[fault]]`` entries show the bench failing
  each planted bug.
- ``make views`` writes every hand-off view, and ``make check-views`` reads the SDC, Liberty and
  LEF back against the flat block.

Open
~~~~

These hold for every later release too, and no check fails on them.

- The lane valid mutant (a lane's product valid reset to 1) still survives sign-off's mutant draw
  (29 of 30 caught, control 20 of 20). No port shows it, and the draw runs on a flattened copy of
  the RTL with no lane for a checker to bind to. The white-box checker catches the same change
  (fault ``lane_valid_reset``), but only in the project's own runs.
- Sign-off refuses a bench that reaches inside the design, so the white-box checkers run in
  ``make sim-checkers`` (in ``make ci`` and ``make signoff``) and not in sign-off's bench or at
  gate level. The operand check requires exactly the three stages of the specification, since one
  more stage stays within the four-cycle limit.
- The design description allows twelve bench runs, so the stuck-cell BIST case runs at the end of
  ``test=bist``. It faults one element bank and one scale bank.
- The kit ships no layout of the two SRAM macros, so they are empty cells in the GDS, and DRC and
  LVS see them as black boxes.
- Placed timing before the clock tree is -60 ps (6.6% of the period), a little outside the 5% that
  the trial placement aimed at. The repair after the tree closes it.
- The power virus is the workload run, and its power comes from sign-off's window of that run. In
  that window the scale banks draw 0.88 and 0.90 mW, and element banks 5 to 7 are accessed in
  about nine cycles of ten, so the limits file's additions and the macros' figures, not the
  activity, hold these banks up. No dynamic drop was run. The VDD figure at 1.25 times (1.97%)
  lies above sign-off's scaled one (1.64%), and at the workload's own power the same run reads
  1.57% against sign-off's 1.31% (run R16, whose cause is given under release 1.2). Sign-off's M8
  and M9 values are its own and can't be set by the project, so its figure and the project's stay
  apart. The bound at the macros rests on their abstract views, which have no grid inside, and on
  an even share of the current between stripes. Neither solver's spread is known to be the
  macro's own.
- The hand-off SDC is written for each mode and corner, since the port delays follow the clock
  arrival, and its output delays are up to 42 ps tighter than the flow's own constraints. The chip
  must bound the wires to the two reset pins itself.
- No view covers the capture cycle or ``scan_en`` switching, since case analysis holds both test
  pins in both modes. The Liberty check compares each port's setup, hold and output slack and the
  arrivals through the block, not each point of the models' tables.
