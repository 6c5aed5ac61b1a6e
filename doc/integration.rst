Integration notes
=================

``dpc_cluster`` is hardened as one flat block with ten SRAM macros, one supply
pair (VDD and VSS) and two clocks. Its outline, floorplan and budgets are
derived in "dpc_cluster specification", sections "Floorplan" and "Budgets",
and what is seen at its ports is specified in "dpc_cluster interface". These
notes give what the chip needs to place, connect and time the block.

Hand-off views
--------------

``make views`` writes the hand-off set to ``build/views`` from the final
routed database, which ``make final`` writes, and from the GDS that ``make
gds`` streams from it. Every step that reads the database runs in a router
session of its own, for one corner and mode, because a second corner loaded
in the same session lends its clock-to-output times to the first. The logs
and intermediate files stay in ``build/views/work``. None of the files is
kept in the repository.

=========  ================================  =====================================================
view       file                              made by
=========  ================================  =====================================================
GDS        ``dpc_cluster.gds``               a copy of the GDS of ``make gds``, the final DEF
                                             streamed with the cells' layouts; the kit ships no
                                             layout of the two SRAM macros, so they stand in it as
                                             empty cells of their names
netlist    ``dpc_cluster.v``                 a copy of the final stage's Verilog netlist, without
                                             fill and tap cells, with the scan chains stitched and
                                             the macros as instances
LEF        ``dpc_cluster.lef``               ``write_abstract_lef`` on the final database
Liberty    ``dpc_cluster_MODE_CORNER.lib``   ``write_timing_model``, for func at SS, TT and FF and
                                             for shift at SS and FF
SPEF       ``dpc_cluster_CORNER.spef``       the router's extraction, for SS, TT and FF
SDC        ``dpc_cluster_MODE_CORNER.sdc``   the mode's constraints with the port delays as
                                             numbers, for the same five cases as the Liberty
=========  ================================  =====================================================

The figures in this section come from ``make views`` and the check targets
below, run on the final database of run R07 (52,010 cells, the layout that
the table of runs lists). The macros have typical-only timing models, derated
by 10% at every corner, so the timing of every path through a macro in these
views is an estimate.

Constraints
~~~~~~~~~~~

The flow's constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``)
count the port budgets from the mean clock arrival at the port registers.
They read that arrival through the sign-off command's SDC helper, which names
the register nearest the mean as a reference pin of every port delay. The
chip has no such helper, so the views step reads each mode's constraints on
the final database with its SPEF and propagated clocks, takes the early and
late arrival of the rising clock edge at that register, and writes every port
delay as a plain number from the clock edge at the block's pin.

=============  ==========  ==================  ==================
corner         clock       early arrival (ps)  late arrival (ps)
=============  ==========  ==================  ==================
SS             core_clk    249.799             292.204
SS             reg_clk     266.538             308.940
TT             core_clk    178.131             210.557
TT             reg_clk     182.920             211.205
FF             core_clk    139.686             163.223
FF             reg_clk     134.738             154.968
=============  ==========  ==================  ==================

An input delay adds the arrival of its own side of the check (late for
``-max``, early for ``-min``), and an output delay takes off that of the
capture side (early for ``-max``, late for ``-min``). At SS the stream inputs
thus get ``-max 792.204`` and ``-min 249.799`` on ``core_clk``, and the
stream outputs ``-max 250.201`` and ``-min -292.204``. The arrival differs by
corner, so every mode has one SDC for each corner. One SDC for both corners
does not hold: the SS file read back at FF by ``scripts/check_views_sdc.tcl``
gave a worst hold slack of -110.6 ps against the flow's +9.4 ps.

Each file keeps the clocks, the uncertainty, the case analysis, the derates,
the loads and the exceptions with their comments, and adds
``set_propagated_clock [all_clocks]``, since the block's trees are built. It
keeps ``set_driving_cell``, because the budgets of "Port timing" assume that
driver. The cell is named without its library, so each corner's session
takes it from its own library. The Liberty models are made from a copy
without the driving cells (``build/views/work``), because the model writer
counts the clock port's driving cell into every arc.

At the outputs the numbers are up to 42.4 ps tighter than the flow's own
constraints (20.1 ps at FF). A reference pin shares its clock path with the
register that launches the output, and the timer earns the pessimism of the
shared part back, which a plain number cannot do. At the inputs the two agree
to 0.001 ps.

Timing models
~~~~~~~~~~~~~

Each model is one cell, ``dpc_cluster``, in a library named after its mode
and corner (``dpc_cluster_func_SS`` and so on). It holds setup and hold arcs
of every input to its clock, rising-edge arcs from the clock to every output
(the early times in the groups with an ``sdf_cond``), the clock tree delays,
the minimum period and pulse widths of both clocks, and the pin capacitances.
Its tables are indexed by the slew at the pin and by the total load, which
includes the output pin's own capacitance. ``scan_en`` and ``test_mode`` carry
no arcs, since case analysis holds them in both modes. In shift mode
the models add the combinational arcs from ``core_rst_n`` to ``cmd_ready``,
``rsp_valid``, ``fill_tready`` and ``drain_tvalid`` and from ``reg_rst_n`` to
``reg_ack`` and ``reg_rdata``, because test mode hands the raw resets to the
logic.

The setup and hold arcs hold the block's derates, while the clock-to-output
and combinational arcs do not. Timed with 5% early and late derates, as the
block is, the models gave the flat figures within 1.0 ps (section "Checks of
the views"), and in a trial without the derates the clock-to-output times
came out about 5% short. The chip must therefore time the block's instance
with 5% early and late cell derates and must not derate its checks. No port
arc passes a macro, so the macros' 10% derates do not reach the models.

The reset pins have setup arcs to the clock at the pin and no hold arcs. In
the block's own constraints a reset pin is bounded by 909 ps to its first
synchronizer stage, without the clock latency. The model writer cannot hold
a bound that ignores the latency, so the chip must set its own bound on the
wires to the two reset pins.

Parasitics
~~~~~~~~~~

Sign-off extracts the SS, TT and FF corners with the kit's rules, which hold
a single model, so its three SPEF files are equal. The views step extracts
each corner in a session of its own in the same way: the platform's via
resistances, model 0 of the kit's rules and the router's
``extract_parasitics``. The three files differ only in the last digits and
the order of about 130 of their 2.97 million lines, which the threaded
extraction leaves free.

Abstract
~~~~~~~~

The LEF abstract gives the outline (186.354 x 133.110 um, class BLOCK), the
543 signal pins, the supply pins VDD and VSS on their M9 straps, and the
shapes of every layer grown until they merge, as obstructions. The keep-out
is obstructed on M1 to M7 in full.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` runs the three checks below and ``make check-views-bad``
shows each of them refusing a bad copy of its view, made by
``scripts/check_views_bad.py`` in ``build/h_views``. A refusal target fails
if the check passes the bad copy, and also if the check fails for any other
reason than the one planted.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - check
     - make target
     - what it requires
   * - SDC read back
     - ``check-views-sdc``
     - In a new timer session that loads only the kit's Liberty, the macros'
       Liberty, the hand-off netlist, SPEF and SDC of a case: the SDC read
       without a warning and without the helper or a reference pin, no
       unconstrained endpoint, and the worst setup and hold slack within
       1 ps of the flow's own constraints timed in the same kind of session
       on the final netlist and SPEF. Every data port must be timed where the
       flow times it, the inputs within 1 ps and the outputs never looser by
       more than 1 ps.
   * - Liberty against flat timing
     - ``check-views-lib``
     - The flat block (hand-off netlist and SPEF) and a wrapper around one
       instance of the model, under the model's constraints and the same
       derates. At every data port the slack of the rising and falling setup
       and hold checks, and for each output that an input reaches without a
       register the arrival by edge, within 5 ps. The bounds that ignore the
       clock latency are left out on both sides.
   * - LEF read back
     - ``check-views-lef``
     - The abstract read into the router without a warning: class BLOCK and
       the outline of the specification, every netlist port as a pin on its
       planned edge and layer (west M4, north and south M5), supply pins only
       on M8 and M9, and the keep-out square obstructed in full on each of M1
       to M7.

The SDC read back gave these worst slacks (ps), with no unconstrained
endpoint in any case.

========  ==============  ================  =============  ===============
case      setup, flow     setup, hand-off   hold, flow     hold, hand-off
========  ==============  ================  =============  ===============
func SS   13.639          13.639            23.290         23.290
func TT   118.174         118.174           14.202         14.202
func FF   174.638         174.637           9.356          9.356
shift SS  3531.950        3531.951          23.290         23.290
shift FF  3766.400        3766.400          9.356          9.356
========  ==============  ================  =============  ===============

The Liberty check compared 2,152 figures of each function model (four a data
port, less those that neither side times) and 2,304 of each shift model, 148
of them arrivals through from an input to an output. The largest difference was
1.0 ps at SS and 0.7 ps at TT and FF, on a setup arc of ``fill_tdata[32]``.
The LEF check passed with the outline 186.354 x 133.110 um, 543 signal pins
and the 22.362 um keep-out centered at (62.118, 66.555) um.

=========================  ==========================================================
refusal target             bad copy and the faults reported
=========================  ==========================================================
``check-views-sdc-bad``    the func SS SDC without the ``-max`` output delay of
                           ``scan_out[0]``: one unconstrained endpoint, and no setup
                           slack at ``scan_out[0]``
``check-views-lib-bad``    the func SS model with the setup arc of ``cmd_valid`` 10 ps
                           later: its rising and falling checks 10.4 and 10.5 ps
                           apart from the flat block
``check-views-lef-bad``    the abstract with ``cmd_valid`` moved to the south edge and
                           the M4 obstructions over the keep-out removed: the pin on
                           the wrong edge, and the keep-out 0% obstructed on M4
=========================  ==========================================================

Release 1.1
-----------

Release 1.1 adds the register BUSY_CYCLES and revision 2 by an ECO on the
routed database of release 1.0. ``make
eco-views`` writes the same set of views to ``build/release11/views`` from the
ECO's final database, by the same steps, and ``make eco-check-views`` reads
them back in the same way. Sign-off's frozen check holds the ECO's ports, cell
placement, pin shapes, pin order and outline to those of 1.0, so the LEF
abstract and the pin plan are unchanged, while the netlist, the parasitics and
the timing models are those of the ECO. The 1.1 interface, which gives the new
register and the revision, is the patched copy in ``build/release11/src/doc``
(``make eco-source``).

Release 1.2
-----------

Release 1.2 adds 640 spare cells to the routed database of release 1.1 with no
change of function, and is the base of release 1.3. From this release a fix of
the block can be made in the metal layers alone, by connecting spares. ``make
spare-views`` writes the same set of views to ``build/release12/views`` from
the final database of 1.2, and ``make spare-check-views`` reads them back in
the same way. Sign-off's frozen check holds the ports, cell placement, pin
shapes, pin order, outline, clock tree and logic of 1.1, the spare flip-flops
aside, and the 1.2 netlist is proved equal to the 1.1 RTL. The LEF abstract,
the pin plan, the interface and the timing models are therefore those of 1.1
within the check's figures, while the netlist, the GDS and the parasitics
carry the spares. The spare plan is the section "Spare cells" of the
specification in ``build/release12/src/doc`` (``make spare-source``).

The spares stand in 40 clusters of 16 cells, all regular-threshold cells:

==============================  ===========  ========
cell                            per cluster  in all
==============================  ===========  ========
``SDFHx1_ASAP7_75t_R``          2            80
``DFFASRHQNx1_ASAP7_75t_R``     1            40
``NAND2x1_ASAP7_75t_R``         1            40
``NOR2x1_ASAP7_75t_R``          1            40
``AOI22x1_ASAP7_75t_R``         1            40
``OAI22x1_ASAP7_75t_R``         1            40
``AO22x1_ASAP7_75t_R``          1            40
``XOR2x1_ASAP7_75t_R``          1            40
``XNOR2x1_ASAP7_75t_R``         1            40
``INVx1_ASAP7_75t_R``           1            40
``INVx4_ASAP7_75t_R``           1            40
``BUFx2_ASAP7_75t_R``           1            40
``BUFx4_ASAP7_75t_R``           1            40
``TIEHIx1_ASAP7_75t_R``         1            40
``TIELOx1_ASAP7_75t_R``         1            40
==============================  ===========  ========

A spare is named ``spare_cNN_KIND`` (``spare_c07_nand2``). Its inputs are tied
to its cluster's nets ``spare_cNN_hi`` and ``spare_cNN_lo``, which the
cluster's tie cells drive, and its outputs are open. The clock pin of each
spare flip-flop is tied low, and no spare is in a scan chain. Every spare and
tie net is marked do-not-touch in the database. A tool that reads the block's
netlist must keep every cell named ``spare_*``, since none of them drives a
load. A metal-only fix takes a spare's pins off the tie nets, wires them into
the logic, hangs a spare flip-flop's clock on the nearest leaf of the clock
tree, and keeps every cell, fill cell and placement as they are.

Every placed logic cell lies within 25 um (Manhattan) of a cluster's centre.
The clusters, by their centres on the final layout:

=======  =================  ========================================================
cluster  centre x, y (um)   placed for
=======  =================  ========================================================
c00      4.3, 54.5          command parity checker
c01      4.6, 2.5           lattice over the lanes, crossbar and band
c02      5.6, 83.7          address generators
c03      5.7, 35.1          lattice over the lanes, crossbar and band
c04      13.2, 15.2         lattice over the lanes, crossbar and band
c05      14.2, 63.5         register block, register port and its crossing
c06      19.2, 27.2         sequencer
c07      22.1, 48.4         cells that the lattice left beyond 20 um
c08      24.8, 82.0         cells that the lattice left beyond 20 um
c09      31.1, 65.2         BIST controller
c10      33.3, 35.1         lattice over the lanes, crossbar and band
c11      33.3, 75.1         lattice over the lanes, crossbar and band
c12      34.1, 6.1          lattice over the lanes, crossbar and band
c13      50.2, 50.0         lattice over the lanes, crossbar and band
c14      52.0, 84.5         lattice over the lanes, crossbar and band
c15      53.3, 15.3         lattice over the lanes, crossbar and band
c16      71.0, 50.1         cells that the lattice left beyond 20 um
c17      71.6, 84.3         cells that the lattice left beyond 20 um
c18      73.4, 35.3         lattice over the lanes, crossbar and band
c19      73.4, 6.2          lattice over the lanes, crossbar and band
c20      78.6, 77.5         lattice over the lanes, crossbar and band
c21      93.3, 15.3         lattice over the lanes, crossbar and band
c22      93.3, 55.2         lattice over the lanes, crossbar and band
c23      93.2, 82.2         lattice over the lanes, crossbar and band
c24      113.3, 6.0         lattice over the lanes, crossbar and band
c25      113.3, 35.3        lattice over the lanes, crossbar and band
c26      113.3, 75.3        lattice over the lanes, crossbar and band
c27      132.1, 83.3        fill parity checker
c28      133.4, 15.3        lattice over the lanes, crossbar and band
c29      133.6, 55.1        lattice over the lanes, crossbar and band
c30      147.0, 84.5        cells that the lattice left beyond 20 um
c31      153.3, 35.4        lattice over the lanes, crossbar and band
c32      153.3, 75.3        lattice over the lanes, crossbar and band
c33      153.5, 6.2         lattice over the lanes, crossbar and band
c34      173.3, 15.1        lattice over the lanes, crossbar and band
c35      173.5, 55.2        lattice over the lanes, crossbar and band
c36      173.9, 84.4        lattice over the lanes, crossbar and band
c37      180.9, 75.9        lattice over the lanes, crossbar and band
c38      181.2, 34.8        lattice over the lanes, crossbar and band
c39      183.0, 3.6         lattice over the lanes, crossbar and band
=======  =================  ========================================================


Release 1.3
-----------

Release 1.3 was the netlist of the 1.1 GHz part until release 1.4 replaced it.
It adds CONTROL bit 4, which clears BUSY_CYCLES alone, and reads revision 3 in
ID (``0xD9C0_0403`` with four lanes), as "dpc_cluster interface" describes in
``build/release13/src/doc`` (``make r13-source``). It is a metal-only change
of the routed 1.2 database: two spare cells of the register block's cluster
are wired into the logic, and every cell, fill cell and placement stays as in
1.2. ``make r13-views`` writes the views to ``build/release13/views`` and
``make r13-check-views`` reads them back.

The chip's metal respin orders five masks:

=======  ====================================================================
mask     change
=======  ====================================================================
M1       the pads of the vias added onto and taken off the cells' pins
V1       vias onto the pins of the two spares and of their new loads
M2       new wires, and the tie-high branches to the used spare pins removed
V2       vias between the new M2 and M3 wires
M3       new wires, and the old branch to ``read_hold[0]`` cut back
=======  ====================================================================

The cells' pins are drawn on M1, so every via onto a pin puts its pad on the
M1 mask, while no M1 wire is added or removed. The base layers, V3, M4 to M9
and their vias are those of 1.2, as sign-off's frozen check holds them
(``V0``, ``V3`` to ``V9``, ``M4`` to ``M9`` and the pad layer). The wiring on the four masks differs from 1.2 on ten
nets: the two new nets, six old nets that gained a branch to a spare input,
the tie-high net of cluster c05 and the old output of the NOR2 that the
change replaces, which keeps no wire.

The change list is ``eco/busy_clear/changes.tsv``:

=============================  ==================================================
spare                          function in 1.3
=============================  ==================================================
``spare_c05_aoi22``            the address and data decode of the busy count's
                               clear, now taking CONTROL bit 3 or bit 4, which
                               replaces the NOR2 ``u_regs/eco_253_`` at input E
                               of ``u_regs/eco_254_``; the NOR2 stays in place
                               with no load
``spare_c05_ao22``             the next state of ``read_hold[0]``, which reads 1
                               on an ID read
=============================  ==================================================

Each used spare keeps one input on the tie-high net. The spares used and left:

==============================  =====  =======================================
cell                            used   left
==============================  =====  =======================================
``AOI22x1_ASAP7_75t_R``         1      39 (every cluster but c05)
``AO22x1_ASAP7_75t_R``          1      39 (every cluster but c05)
every other kind                0      as in 1.2, one or two in every cluster
==============================  =====  =======================================

That leaves 638 spares, and 39 of the 40 clusters complete. Every placed logic
cell, the two used spares included, still lies within 25 um of a complete
cluster (``make r13-spare-distance``).

The ports, pins and LEF abstract are those of 1.2 (the abstract lists the same
pins and obstructions, with the supply pins in another order). The timing
models change only where the new logic lies on a path. The block's minimum
period at SS grows from 883.3 to 899.9 ps, since the read of ID and
BUSY_CYCLES into ``read_hold[0]`` now passes the AO22. In shift mode, where
``test_mode`` passes ``reg_rst_n`` straight to the register block, the setup
of ``reg_rst_n`` to ``core_clk`` grows by up to 68 ps at SS and 29 ps at FF
for the same reason. Every other port arc moves by 1.6 ps or less.


Release 1.4, the 1.1 GHz part
-----------------------------

Release 1.4 is the netlist to integrate for the 1.1 GHz part (``core_clk``
909 ps). It carries the function of release 1.3 with the starvation guard
mended and reads revision 3 in ID (``0xD9C0_0403`` with four lanes), as
"dpc_cluster interface" describes in ``build/release14/src/doc`` (``make
r14-source``). It is a new implementation of every layer, from its own RTL, so
it shares no mask with 1.0 to 1.3.

``make r14-views`` writes the same set of views as ``make views``, by the same
steps, to ``build/release14/src/build/views``. The SDCs and models are those of
the 1.1 GHz part. ``make r14-check-views`` reads them back as ``make
check-views`` does. On the layout of run R39 the SDCs gave the flow's worst
setup and hold slack in every case, and the models held every figure of flat
timing within 0.85 ps (2,152 figures of each function model and 2,304 of each
shift model).

What the chip changes for 1.4:

- Nothing at the tile or the pins. The outline (186.354 x 133.110 um), the
  keep-out and the 543 signal pins with their shapes, layers and order are
  those of 1.3: sign-off's frozen check holds the ports, pins, pin order and
  outline to the 1.3 final DEF, and ``make r14-pins`` finds the LEF footprint
  and every signal pin's direction, layer and shape equal to those of the 1.3
  abstract. The power grid, the bump grid and the port timing budgets are
  those of 1.3.
- The netlist, the GDS, the parasitics and the timing views are those of 1.4,
  and the chip takes a full mask set for them. ``core_clk`` runs at 909 ps,
  ``reg_clk`` at 5.0 ns and shift at 10 ns.
- Power and IR drop: the workload draws 63.0 mW at TT (sign-off's power check
  of run R39, against 62.7 mW for 1.3), so the power-virus load for IR is
  78.8 mW. At that load the block's own drop is 13.8 mV (1.97%) on VDD and
  12.9 mV (1.84%) on VSS, which leaves the chip 1.03 and 1.16 points of the
  3% budget, as for 1.3. The worst clock cells drop 1.42% (VDD) and 1.26%
  (VSS), within the 2% for clock cells, and the macro bound reaches 2.45%
  and 2.12%, so the share left to the chip is 0.55 point on VDD and 0.74 on
  VSS (section "Release 3.1, the dense tile's margins").
- Spares for a metal-only fix: 42 clusters with 840 spare cells are placed
  before the clock tree, each with SLVT twins of a NAND2, an AOI22, an AO22
  and a buffer (168 SLVT spares), named ``spare_*`` and marked do-not-touch
  like those of 1.2, and every logic cell lies within 20.18 um of a complete
  cluster (``make -C build/release14/src check-spares``).

The clock reference arrivals that the 1.4 SDCs use, from the same register
search as in section "Constraints" (ps):

======  ==========  ==================  ==================
corner  clock       early arrival (ps)  late arrival (ps)
======  ==========  ==================  ==================
SS      core_clk    256.119             301.983
SS      reg_clk     266.273             308.592
TT      core_clk    183.852             216.649
TT      reg_clk     182.698             211.023
FF      core_clk    144.070             168.132
FF      reg_clk     134.541             154.729
======  ==========  ==================  ==================

At SS the stream inputs thus get ``-max 801.983`` and ``-min 256.119`` on
``core_clk`` (1.3: ``-max 792.204`` and ``-min 249.799``). The tree of 1.4 is
about 10 ps deeper than 1.3's at SS, so a chip that balances its own clock
against the block must use these arrivals, not 1.3's.

The minimum period of ``core_clk`` in the SS function model is 886.8 ps
(899.9 ps for 1.3). The interface's cycle behaviour at every port is that of
1.3 but for the starvation guard, which holds DOTs only in the cycles after the
DRAIN's or the FILL's beat was denied its bank by an operand read or a result
write.

Release 2.0, the 1.2 GHz part
-----------------------------

Release 2.0 is the netlist of the chip's faster part, whose clusters run at
1.2 GHz (``core_clk`` 833 ps). It carries the function of release 1.3 and reads
revision 4 in ID (``0xD9C0_0404`` with four lanes), as "dpc_cluster
interface" describes in ``build/release20/src/doc`` (``make g20-source``). It
is a new implementation of every layer, so it shares no mask with 1.0 to 1.3,
and the chip takes one set of masks for each part. Its netlist is the
synthesis of 2.0 as first released with the guard's hold rule added as three
gates, which the equivalence proof holds to the 2.0 RTL.

``make g20-views`` writes the same set of views as ``make views``, by the same
steps, to ``build/release20/src/build/views``: GDS, final netlist, LEF
abstract, parasitics at SS, TT and FF, and a Liberty model and an SDC for
function mode at SS, TT and FF and shift mode at SS and FF. The SDCs and
models are at 833 ps on ``core_clk``, with the same uncertainty, derates,
port delays, loads and driving cell as those of the 1.1 GHz part. ``make
g20-check-views`` reads them back as ``make check-views`` does. On the
delivered layout (run R39) the SDCs give the flow's worst setup and hold slack
in every case, and the models hold every figure of flat timing within 4.2 ps
(2,152 figures of each function model and 2,304 of each shift model). The
shift models are written with ``scan_en`` free rather than held at 1: with it
held, the model writer gave ``fill_tlast`` setup and hold checks 5.2 and
6.6 ps worse than any path of flat timing on the layout of run R24, under the
same constraints, whose figures the constant does not change. The hand-off
shift SDCs still hold ``scan_en`` at 1.

What the chip changes for the 1.2 GHz part:

- Nothing at the tile or the pins. The outline (186.354 x 133.110 um), the
  keep-out and the 543 signal pins with their shapes, layers and order are
  those of 1.3: sign-off's frozen check holds the ports, pins, pin order and
  outline to the 1.3 final DEF, and ``make g20-pins`` finds the LEF footprint
  and every signal pin's direction, layer and shape equal to those of the 1.3
  abstract. The power grid is built by the same design, with VDD and VSS on
  the M8 and M9 meshes. The port timing budgets are the same in picoseconds,
  so the neighbours keep their delays.
- The netlist, the GDS, the parasitics and the timing views are those of 2.0.
  ``core_clk`` runs at 833 ps; ``reg_clk`` stays at 5.0 ns and shift at 10 ns.
  In function mode each reset pin is bounded by one ``core_clk`` period,
  833 ps, to its first synchronizer stage.
- Power and IR drop: the workload draws 70.9 mW at TT (sign-off's power check
  of run R39, against 63.0 mW for 1.4), so the power-virus load for IR is
  88.67 mW. At that load the block's own drop is 15.9 mV (2.27%) on VDD and
  13.9 mV (1.99%) on VSS, which leaves the chip 0.73 and 1.01 points of the
  3% budget (1.4: 1.03 and 1.16). The worst clock cells drop 1.55% (VDD) and
  1.57% (VSS), within the 2% for clock cells, so the chip's share there is
  0.45 and 0.43 points. The bump grid is the same. Counted with the macro
  bound as well, the share is 0.13 points on VDD (section "Release 3.1, the
  dense tile's margins").
- Spares for a metal-only fix: the grade places 41 clusters with 820 spare
  cells before its clock tree, each cluster with SLVT twins of a NAND2, an
  AOI22, an AO22 and a buffer (164 SLVT spares), since a fix on a critical
  path at 833 ps can't take an x1 RVT gate. The spares are named ``spare_*``
  and are marked do-not-touch like those of 1.2, and every logic cell lies
  within 21.04 um of a complete cluster (``make -C build/release20/src
  check-spares``).

The clock reference arrivals that the 2.0 SDCs use, from the same register
search as in section "Constraints" (ps):

======  ==========  ==================  ==================
corner  clock       early arrival (ps)  late arrival (ps)
======  ==========  ==================  ==================
SS      core_clk    252.626             298.103
SS      reg_clk     270.155             313.057
TT      core_clk    181.526             213.128
TT      reg_clk     185.018             213.265
FF      core_clk    141.857             165.199
FF      reg_clk     136.110             156.273
======  ==========  ==================  ==================

At SS the stream inputs thus get ``-max 798.103`` and ``-min 252.626`` on
``core_clk``, and the stream outputs ``-max 247.374``. The minimum period of
``core_clk`` in the SS function model is 822.5 ps (886.8 ps for 1.4), and
sign-off's worst setup slack at SS is +2.4 ps at 833 ps. The interface's cycle
behaviour at every port is that of 1.4; inside, the stream gates take their reset from a synchronizer of their own,
which the core's reset waits for, and the fill and command check
trees are registered at their second level with the pair still in cycle
``t + 1`` ("dpc_cluster specification", section "Fill and drain paths", in
``build/release20/src/doc``).


Release 3.0, the dense tile
---------------------------

Release 3.0 was the netlist of the chip whose clusters are packed closer, until release 3.1
replaced it. It
carries the function of release 1.3 at 909 ps and reads revision 5 in ID
(``0xD9C0_0405`` with four lanes), as "dpc_cluster interface" describes in
``build/release30/src/doc`` (``make d30-source``). It is a new implementation
of every layer in a smaller tile, so it shares no mask with 1.0 to 2.0.

``make d30-views`` writes the same set of views as ``make views``, by the
same steps, to ``build/release30/src/build/views``. The SDCs and models are at
909 ps on ``core_clk`` with the budgets, uncertainty, derates, loads and
driving cell of the 1.1 GHz part. ``make d30-check-views`` reads them back as
``make check-views`` does, with the abstract held to the dense outline. On
the layout of run R27 every view passed: the SDCs gave the flow's worst setup
and hold slack in every case, and the models held every figure of flat timing
within 0.84 ps.

What the chip changes for the dense tile:

- The tile. The outline is 173.124 x 123.660 um (21,409 um2, against
  24,806 um2), on the same row and site grid. The thermal monitor's keep-out
  is a 20.775 um square centred at (57.708, 61.830) um.
- The pin places. Every port keeps its edge, layer, shape and its place in
  the order of its edge, so the chip's buses keep their order, but the pins
  move: the west pins stand from 19.980 to 78.204 um (under the macro row),
  the north pins from 17.148 to 131.868 um and the south pins from 4.380 to
  162.348 um, with ``core_clk`` at x 86.556 um. Sign-off's frozen check holds
  the ports and the pin order to the 1.3 final DEF, and ``make d30-pins``
  finds the LEF's pins on the edges and in the order of the 1.3 abstract.
  The LEF abstract gives each pin's rectangle.
- The bump array. The bumps keep the 50 um pitch with VDD and VSS alternating
  by row and column, but the first VDD bump stands at (8, 12) um from the
  south-west corner, so four columns (x 8, 58, 108 and 158 um) and three rows
  (y 12, 62 and 112 um) of 16 um pads land on the tile. The VDD bump at
  (58, 62) um stands over the keep-out. The chip's bump array must land on
  these places; ``signoff/dpc_cluster_dense.bumps.toml`` gives the feed
  points on the M9 straps.
- Power and IR drop. The workload draws 64.5 mW at TT (sign-off's power check
  of run R27), so the power-virus load for IR is 80.6 mW. At that load the
  block's own drop is 2.85% on VDD and 2.05% on VSS, which leaves the chip
  0.15 and 0.95 points of the 3% budget. The bound from the macros' supply
  pins puts the VDD drop between 2.67% and 3.43%, depending on how a macro's
  own grid spreads its current, so the chip should leave no VDD margin
  there. The worst clock cells drop 1.71% (VDD) and 1.63% (VSS), within the
  2% for clock cells.
- Timing. ``core_clk`` runs at 909 ps, ``reg_clk`` at 5.0 ns and shift at
  10 ns, as for 1.3. Hold at FF is thinner than in 1.3: sign-off's worst hold
  slack is +0.4 ps, on ``fill_tdata`` inputs, against +9.4 ps in 1.3.
- Spares for a metal-only fix: 36 clusters of the 1.2 plan (16 RVT cells
  each, 576 spares) are placed before the clock tree, named ``spare_*`` and
  marked do-not-touch, and every logic cell lies within 25 um of a complete
  cluster (``make -C build/release30/src check-spares``).

The clock reference arrivals that the 3.0 SDCs use, from the same register
search as in section "Constraints" (ps):

======  ==========  ==================  ==================
corner  clock       early arrival (ps)  late arrival (ps)
======  ==========  ==================  ==================
SS      core_clk    251.357             296.551
SS      reg_clk     264.998             307.003
TT      core_clk    179.428             211.182
TT      reg_clk     181.776             209.658
FF      core_clk    139.936             163.376
FF      reg_clk     133.844             153.750
======  ==========  ==================  ==================

The minimum period of ``core_clk`` in the SS function model is 889.5 ps
(899.9 ps for 1.3).


Release 3.1, the dense tile's margins
-------------------------------------

Release 3.1 replaces 3.0 as the netlist of the dense chip. It is the RTL of 3.0 (revision 5,
``0xD9C0_0405`` with four lanes) laid out again in the same tile with a stronger grid and the hold
margin of the port registers restored, and it shares no mask with 3.0. ``make d31-views`` writes
the same set of views as ``make views`` to ``build/release31/src/build/views``, and ``make
d31-check-views`` reads them back.

For the chip nothing moves. The outline, the keep-out, every pin's edge, place, layer and shape,
the macro row and the bump array (first VDD bump at (8, 12) um, 50 um pitch, polarity of 3.0) are
those of 3.0; sign-off's frozen check holds the ports, pins, pin order and outline to the 3.0
final DEF, and ``make d31-macros`` holds the macros and keep-out to their 3.0 places. The M8 and
M9 straps are 2.0 um wide at a 6.0 um pitch (1.6 um at 8.0 um in 3.0), so the feed points under
each pad change; ``signoff/dpc_cluster_r31.bumps.toml`` gives them.

- Power and IR drop. The workload draws 64.7 mW at TT (sign-off's power check of run R31), so the
  power-virus load for IR is 80.8 mW. At that load the block's own drop is 1.61% on VDD and 1.21%
  on VSS, the bound from the macros' supply pins reaches 2.15% and 1.69%, and the worst clock
  cells drop 1.04% and 1.17%.
- Timing. Sign-off's worst hold slack at FF is +10.6 ps in both modes (+0.4 ps in 3.0), and its
  worst setup slack at SS +14.7 ps.
- The SS shift-mode timing model gives ``rsp_ready``'s falling hold 5.2 ps less slack than flat
  timing, because it keeps the function-mode path; a chip that times shift mode with the model
  sees that input's hold pessimistically.

The chip's grid and package add about the same drop at every point of the tile, so each release
leaves the chip the share c = min(3% - worst drop, 3% - macro bound's top, 2% - worst clock cell)
of the 3% budget on each rail, all at 1.25 times the power virus (``make ir-share-releases`` and
``make ir-share`` in run R38 for 1.0 to 3.1, 3.2 at its gated load in run R39, and 1.4 and 2.0 by
the same rule from their IR runs in R39). The chip's own drop at any point of the tile must stay
within c.

=======  =============  ===========  ==========================
release  c, VDD         c, VSS       set by (VDD, VSS)
=======  =============  ===========  ==========================
1.0      0.57           0.79         macro bound, clock cells
1.1      0.56           0.79         macro bound, clock cells
1.2      0.56           0.79         macro bound, clock cells
1.3      0.56           0.79         macro bound, clock cells
1.4      0.55           0.74         macro bound, clock cells
2.0      0.13           0.43         macro bound, clock cells
3.0      none (-0.43)   0.37         macro bound, clock cells
3.1      0.85           0.83         macro bound, clock cells
3.2      0.86           0.83         macro bound, clock cells
=======  =============  ===========  ==========================

The clock reference arrivals that the 3.1 SDCs use (ps):

======  ==========  ==================  ==================
corner  clock       early arrival (ps)  late arrival (ps)
======  ==========  ==================  ==================
SS      core_clk    253.148             299.386
SS      reg_clk     267.379             309.564
TT      core_clk    180.913             212.822
TT      reg_clk     183.048             211.043
FF      core_clk    140.912             164.524
FF      reg_clk     134.710             154.668
======  ==========  ==================  ==================

Release 3.2, power recovery
---------------------------

Release 3.2 replaces 3.1 as the netlist of the dense chip. It is the RTL of 3.0 at revision 6
(``0xD9C0_0406`` with four lanes), in which the result words and the response queue have no
reset, laid out again in the 3.1 tile with clock gates inferred in front of the idle register
groups. It shares no mask with 3.1. It is released from its best routed database and is not
signed off, since three project checks fail on it ("dpc_cluster release notes", section "Release
3.2"). One of them concerns the chip, and is given below with the views.

``make d32-views`` writes the same set of views as ``make views`` to
``build/release32/src/build/views``, and ``make d32-check-views`` reads them back. On the
delivered layout (run R39) the SDCs give the flow's worst setup and hold slack in every case,
every function-model arc lies within 1.5 ps of flat timing and every other shift-model arc
within 5.0 ps, and the shift models hold ``cmd_valid``'s hold up to 17.3 ps (SS) and 9.1 ps (FF)
pessimistic. A chip that times shift mode with the models sees that input's hold with less slack
than it has.

For the chip nothing moves. The outline, the keep-out, every pin's edge, place, layer and shape,
the macro row, the grid and the bump array are those of 3.1, and the feed points of
``signoff/dpc_cluster_r31.bumps.toml`` serve 3.2 unchanged. Sign-off's frozen check holds the
ports, pins, pin order and outline to the 3.1 final DEF, and ``make d32-macros`` holds the macros
and keep-out to their 3.1 places. Function at the ports is that of 3.1 but for the ID revision
and the starvation guard, which holds DOTs only in the cycles after the DRAIN's or the FILL's beat
was denied its bank by an operand read or a result write.

Power for the chip's budget, each cluster at TT (run R39):

==================================  ========  ========  ==========================
case                                3.1       3.2       1,024 clusters, 3.2
==================================  ========  ========  ==========================
bench's workload, total             64.7 mW   61.6 mW   63.0 W
  of it, standard cells             30.3 mW   27.3 mW
idle, both clocks running, total    9.9 mW    6.2 mW    6.3 W
  of it, standard cells             8.6 mW    4.9 mW
==================================  ========  ========  ==========================

The idle case holds both resets released, ``scan_en`` and ``test_mode`` at 0 and no command, on
the final netlist and parasitics; its macro power is their leakage alone.

- IR drop. Gating does not lower the power virus: the IR load of 3.2 takes every net behind a
  clock gate at ``core_clk``'s own rate. At 1.25 times that load the block's own drop is 1.60%
  on VDD and 1.22% on VSS, the macro bound reaches 2.14% and 1.70%, and the worst clock cells
  drop 1.02% and 1.17%, so the share left to the chip is 0.86 point on VDD and 0.83 on VSS.
- Timing. Sign-off's worst setup slack at SS is +25.7 ps and its worst hold slack at FF +9.7 ps
  in both modes. Skew at SS is 38.3 ps (38.0 ps in 3.1).
- Scan. The eight chains keep their ports and lengths. Every gate takes ``scan_en`` at its test
  enable, so every register shifts in scan.

The clock reference arrivals that the 3.2 SDCs use (ps):

======  ==========  ==================  ==================
corner  clock       early arrival (ps)  late arrival (ps)
======  ==========  ==================  ==================
SS      core_clk    326.412             379.983
SS      reg_clk     339.993             391.510
TT      core_clk    235.867             274.956
TT      reg_clk     233.057             267.346
FF      core_clk    184.514             215.511
FF      reg_clk     171.440             195.972
======  ==========  ==================  ==================

The tree of 3.2 is about 80 ps deeper than 3.1's at SS, since the stream ports' buffers stand at
the ends of the rows over the keep-out, so a chip that balances its own clock against the block
must use these arrivals, not 3.1's.

Pins
----

=====  =====================================================  =====  =====
edge   ports                                                  pins   layer
=====  =====================================================  =====  =====
west   command link (``cmd_*``, ``rsp_*``), ``core_rst_n``,    228    M4
       register port (``reg_*``, including ``reg_clk``)
north  fill stream (``fill_*``), drain stream (``drain_*``)    296    M5
south  ``core_clk``, ``test_mode``, ``scan_en``,               19     M5
       ``scan_in``, ``scan_out``
east   none                                                   0
=====  =====================================================  =====  =====

The west edge faces the control partition, which abuts it, and the north edge
faces the tile's NoC router. ``core_clk`` enters at the middle of the south
edge, where the block's clock trunk starts, and each chain's ``scan_in`` and
``scan_out`` pins stand under the strip of the core that the chain covers.
The pin positions are given in the LEF abstract.

The block uses M1 to M7 for its signals and M8 and M9 for its power meshes
over its whole area, so chip routing does not cross it.

Clocks
------

``core_clk`` has a period of 909 ps and ``reg_clk`` 5.0 ns, asynchronous to
each other. In shift mode both run at 10 ns from the same tester edge. The
setup uncertainty is 27 ps and the hold uncertainty 8 ps on both. The block
has no clock output.

The clock insertion delays are part of the Liberty models. At the rising edge
and with no slew at the pin, the models give these clock tree delays (ps).

======  =================  =================
corner  ``core_clk``       ``reg_clk``
======  =================  =================
SS      214.5 to 250.7     256.5 to 270.2
TT      159.7 to 187.4     177.4 to 186.6
FF      125.9 to 151.3     131.9 to 138.4
======  =================  =================

``reg_clk`` passes eight delay buffers before its tree, so that its registers
are clocked near the port registers of ``core_clk``.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. They may be asserted and released at any time.
Each must be held low for at least 32 ``core_clk`` cycles and at least 6
``reg_clk`` cycles, as derived in "dpc_cluster specification", section
"Resets". One reset sequence can serve both pins.

The stream partners on the NoC router must be reset with ``core_rst_n``. A
core reset drops ``fill_tready`` and ``drain_tvalid`` in the middle of a
packet and abandons both packets, so a partner that is not reset would send
the rest of a fill packet to the next FILL and wait for a drain packet that
never ends.

At a core reset the block drops every command that it has not answered, so
the command link partner should be reset with ``core_rst_n`` as well. The
register port requester should be reset with ``reg_rst_n``, or present again
a request that a reg reset has dropped. With ``test_mode`` at 1 each reset pin
asserts its reset directly, so that scan controls it, and the release passes
the synchronizer as in function mode.

In function mode the block bounds the wire from each reset pin to its first
synchronizer stage by one ``core_clk`` period (909 ps) without the clock
latency, and checks no hold on it. In shift mode the reset pins are timed as data inputs of their clocks
with the 3.0 ns budgets, and reach the ready, valid and register port outputs
without a register (section "Timing models").

Port timing
-----------

Every input goes into a register, the data of the command link and fill
stream also through the parity check tree, and every output comes from a
register. The ready and valid outputs pass one AND gate with the synchronized
reset after their register. The budgets below count from the mean clock
arrival at the port registers, so the block's clock insertion delay drops out
of them, and the minimum input delay is 0 on every port. The hand-off SDC
gives them as delays from the clock at the pin (section "Constraints").

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 12 12 14 14

   * - ports
     - clock
     - input delay
     - output delay
     - load
     - left for input paths
     - left for output paths
   * - ``fill_*``, ``drain_*``
     - core
     - 500 ps
     - 500 ps
     - 4 fF
     - 342 ps
     - 287 ps
   * - ``reg_*``
     - reg
     - 2.0 ns
     - 2.0 ns
     - 3 fF
     - 2.93 ns
     - 2.88 ns
   * - all other ports
     - core
     - 320 ps
     - 320 ps
     - 3 fF
     - 522 ps
     - 467 ps
   * - every port, shift mode
     - both
     - 3.0 ns
     - 3.0 ns
     - 3 fF
     -
     -

Each input is driven by ``BUFx2_ASAP7_75t_R``. The time left inside is the
period less the external delay and the 27 ps setup uncertainty, less the
scan flop's setup (40 ps) for inputs or its clock-to-output (95 ps) for
outputs. The port registers are held within 30 ps of their mean arrival at
SS and FF, and the OCV of the clock paths comes on top. For hold, an input
path must outlast the late arrival at its register less the early mean
arrival, plus 8 ps and the flop's hold time, which the router ensures. The
paths from the reset pins to their synchronizers, and every path between the
two clocks, are limited to one ``core_clk`` period.

Check pairs
-----------

``cmd_chk`` and ``fill_chk`` report parity errors on the command link and the
fill stream as two-rail pairs (01 or 10 good, 00 or 11 error), one cycle after
the port bits that they check. The chip should combine them with its other
error signals through two-rail checkers, as in "Fault-Tolerant Computing:
Self-Checking Modules", section "Totally-Self-Checking Error Signal
Combining", and not reduce each to a single wire. The partners must keep
``cmd_parity`` and ``fill_tuser`` correct in every cycle, including idle
ones, or the pairs report errors. The block keeps ``rsp_parity`` and
``drain_tuser`` correct in every cycle for the partners to check.

Thermal monitor keep-out
------------------------

The chip places its process and thermal monitor in the keep-out that the
block leaves for it, where the lanes run hottest. The keep-out is a square of
0.12 times the outline width on a side, centered one third of the width from
the west edge at mid-height (position and size in "dpc_cluster
specification", section "Keep-out"). Inside it the block has no cells and no
shapes on M1 to M7, and the LEF abstract obstructs it on those layers like
the rest of the block. Its M8 and M9 meshes cross it and carry VDD and VSS
over it. The block reserves no route for the monitor's signals, which are the
chip's to plan.

Scan and test
-------------

The block is full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``, of
866 flops each but the last, which has 865, stitched by location, so their
order is that of the final netlist. One chain crosses from ``core_clk`` to
``reg_clk`` through a lockup latch and ends in the register port's flops. The
macros are not on the chains. They are tested by the memory BIST, started by
CONTROL bit 0 and read from BIST_RESULT through the register port.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - func
     - shift
   * - ``test_mode``
     - 0, static
     - 1, static
   * - ``scan_en``
     - 0
     - 1, which also opens every clock gate
   * - clocks
     - ``core_clk`` 909 ps, ``reg_clk`` 5.0 ns, asynchronous
     - both 10 ns from the same tester edge
   * - ``scan_in[7:0]``
     - ``core_clk`` inputs, 320 ps
     - ``core_clk`` inputs, 3.0 ns
   * - ``scan_out[7:1]``
     - ``core_clk`` outputs, 320 ps
     - ``core_clk`` outputs, 3.0 ns
   * - ``scan_out[0]``
     - ``reg_clk`` output, 320 ps, since chain 0 ends in ``reg_clk`` flops
     - ``core_clk`` output, 3.0 ns; its model arc is from ``reg_clk``
   * - resets
     - through the synchronizers
     - assert directly, release through the synchronizers, timed as data
       inputs
   * - views
     - ``dpc_cluster_func_{SS,TT,FF}.lib`` and ``.sdc``
     - ``dpc_cluster_shift_{SS,FF}.lib`` and ``.sdc``

Shift runs at 100 MHz, and capture runs at the same clock with ``scan_en`` at
0 and ``test_mode`` at 1. Both pins are held by case analysis in both modes,
so no view times ``scan_en`` as it switches between shift and capture, and
no view covers the capture cycle.

Power and IR drop
-----------------

The block expects bumps on a 50 um array, VDD and VSS alternating by row and by
column, with a VDD bump 25 um from the south-west corner in both directions.
The chip's bump array must land on this grid. The block's IR analysis models
each bump as feed points on its M9 straps under a 16 um pad and holds the drop
from there into the block within the specification's limit.

The workload draws 62.6 mW at TT (sign-off's power check, 32.1 mW of it in the
macros), so the power-virus load taken for IR is 1.25 times that, 78.3 mW on
the 0.7 V supply. At that load ``make ir-virus`` gives the block's share of the
3% budget, from the feed points to the cells:

========  ===============  ========================  ==========================
rail      worst drop       worst clock cell          left to the chip of 3%
========  ===============  ========================  ==========================
VDD       13.8 mV, 1.97%   9.7 mV, 1.38%             1.03 points (7.2 mV)
VSS       12.9 mV, 1.84%   8.4 mV, 1.21%             1.16 points (8.1 mV)
========  ===============  ========================  ==========================

The worst places are the macros' nodes along the north edge. The drop in the
bumps, the package and the chip's grid above M9 must fit in what is left. The
clock cells must stay within 2% with it, which leaves the chip at least
0.62 points (4.3 mV) there.

The maps of both rails at this load are ``doc/ir_vdd.png`` and
``doc/ir_vss.png``, and ``runs/r07_ir_hot_spots.rst`` gives each hot spot that
was cleared, with the drop and the timing before and after, and an estimate of
the skew that the drop at the clock cells adds (3.1 ps at SS).
