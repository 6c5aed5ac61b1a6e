R23: the 1.3 RTL at 833 ps, and the RTL changes of the 1.2 GHz grade
=====================================================================

Release 2.0 closes ``dpc_cluster`` at 833 ps at SS. Before any change, the 1.3 RTL was
synthesized with the grade's constraints (``grade/01_constraints.patch`` alone), placed on the
1.3 floorplan with scan flops, clock gates, 5% OCV and the 27 ps setup uncertainty, and given
its clock tree and repair. ``make g20-trial`` builds it in ``build/release20/trial`` and prints
the failing endpoints by class (``flow/path_classes.tcl``), before and after every cell on a
failing path takes its SLVT twin, in up to six rounds. The RTL changes that followed were each
judged on a run of the same flow, in a development folder, with the pins of 1.3.

The trial by path class
-----------------------

Placed, ideal clocks (WNS -78.8 ps, TNS -2.59 ns, 186 endpoints; 9.5% of the period):

==============  =====  ==========  =============  ==========================================================
class           count  worst (ps)  after swaps    worst path
==============  =====  ==========  =============  ==========================================================
ports           5      -30.1       -7.1 (2)       ``fill_tdata[6]`` to ``u_fill_check/chk[0]``
reset           67     -36.1       met            ``u_core_reset/stage[1]`` to ``u_result/wdata[4]``
SRAM write      4      -78.8       met            ``u_result/wdata[38]`` to bank 0 ``wd_in[38]``
lanes           83     -24.6       met            ``operand_a[55]`` to ``product_values[107]``, lane 3
normalization   27     -25.1       met            ``u_agu_result/index[1]`` to ``u_result/regions[23]``
==============  =====  ==========  =============  ==========================================================

After the tree and its repair (WNS -42.7 ps, TNS -3.84 ns):

==============  =====  ==========  =============  ==========================================================
class           count  worst (ps)  after swaps    worst path
==============  =====  ==========  =============  ==========================================================
ports           173    -42.1       -33.8 (128)    ``fill_tdata[4]`` to ``u_fill_check/chk[0]``
accumulator     3      -13.3       met            ``tree_block_first`` to ``block_sum[47]``, lane 2
lanes           92     -32.5       met            ``product_values[60]`` to ``tree_sum[19]``, lane 0
normalization   21     -15.3       met            ``block_sum[1]`` to ``u_norm/work_mantissa[46]``, lane 1
==============  =====  ==========  =============  ==========================================================

SRAM read, crossbar to lanes, sequencer and queue, and register block had no failing endpoint.
The SLVT share rose from 9.5% to 12.2% with the swaps. At global route, after repair, setup
missed by 68.1 ps and detailed routing was not started.

Threshold swaps close every class but the ports. The port class after the tree is the fill
check tree (``fill_tdata`` to the check pair registers, 2 endpoints, -42.1 ps), ``drain_tready``
to the drain output register (152 endpoints, -28.1 ps), ``fill_tvalid`` to the fill engine (17,
-19.1 ps) and ``cmd_data`` to the command check tree (2, -17.7 ps). Each is the stream budget of
833 - 500 - 27 = 306 ps less the register's setup, with the input delay counted from the late
arrival at the register at the mean and the capture at the early arrival, about 45 ps apart at
5% OCV on a 290 ps tree. The path report of the drain, for example::

     500.0  807.2 v input external delay
      26.5  833.7 v drain_tready (in)
      36.5  870.2 ^ u_drain/_3005_/Y (INVx4_ASAP7_75t_SL)
      20.8  891.0 v u_drain/rebuffer4804/Y (INVx6_ASAP7_75t_SL)
      47.8  938.7 v u_drain/_1917_/Y (AO331x2_ASAP7_75t_SL)
     ...
      26.9 1064.1 ^ u_drain/_2668_/AO221x1 to out_data[65]/D
     -28.1   slack (VIOLATED)

The cells are SLVT already: the input decides the enable of a wide register through gates of
its own before the fan-out tree, which swaps can't shorten.

RTL changes
-----------

Each change keeps the throughput, the operand bound and every port's cycle behaviour; the
testbench passed its twelve runs after each.

1. Revision 4 in ID, and the stream gates' own reset synchronizer (``dpc_stream_reset``,
   review finding GR-3), placed in the bank-port band. ``fill_tready`` and ``drain_tvalid`` no
   longer take the core's synchronized reset from the west column.
2. The drain output register formed its next state with and without a handshake ahead of
   ``drain_tready``. The first run of this step placed at -304.9 ps: the pins had followed the
   new netlist (fill pins at x = 132 um instead of 62 um), and legalizing pulled 135 repair
   buffers back into their group's region, up to 184 um, onto the far end of their wires.
   ``flow/place.tcl`` of the grade now takes a cell that repair placed outside its region out of
   the group (placed -41.7 ps), and every later run takes the pins of 1.3.
3. The fill engine's next states chosen by ``fill_tvalid`` alone (placed -22.5 ps; tree -41.8;
   global route -35.3).
4. The parity check trees registered at their second level, the last three two-rail cells after
   the registers (GR-1: the pair still shows in cycle ``t + 1``), and ``drain_tready`` as the
   direct select (placed -22.7 ps; tree -34.2; global route -16.8; routed -5.3; final -2.1 ps,
   TNS -11.3 ps).
5. The fill port bits written into the first free buffer entry whenever ``fill_tready`` is 1,
   so the 256 data registers wait on no late signal, and the drain output register and its
   two-entry buffer made one three-entry queue read at its head, so ``drain_tready`` moves only
   pointers and counts (placed -17.3 ps, 2.1% of the period; tree +5.7; global route -13.9;
   final +9.8 ps, hold +27.7 ps at SS and +9.6 at FF).

With step 5 the trial's bar, placed timing within about 5% of 833 ps, was met, and the grade's
RTL was frozen there.

==========================  ===========  ==========  ===========  ===========
step                        placed (ps)  tree (ps)   global (ps)  final (ps)
==========================  ===========  ==========  ===========  ===========
1.3 RTL (trial)             -78.8        -42.7       -68.1        not routed
2 (pins of the netlist)     -41.7        -64.9       -80.3        not routed
3                           -22.5        -41.8       -35.3        not routed
4                           -22.7        -34.2       -16.8        -2.1
5 (frozen)                  -17.3        +5.7        -13.9        +9.8
==========================  ===========  ==========  ===========  ===========

Runs 2 to 5 were made in a development folder, not by ``make``, and their figures are those of
the flow's own reports; they had neither the grade's spare stage nor its hold-repair rule. Run
R24 is the frozen RTL laid out by the grade's flow.

SLVT share and leakage
----------------------

The frozen RTL laid out by the grade's flow (run R24) has 12.90% SLVT cells with the spares
counted, against 11.34% for release 1.3 (``make check-slvt`` on each final netlist). Leakage,
read with ``report_power`` on each final database at SS and from sign-off's power check at TT,
taking the macros' 1.289 mW, which their typical-only models give at every corner:

===========================  ==============  ==============  ==========
leakage of the cells         release 1.3     release 2.0     change
===========================  ==============  ==============  ==========
SS, ``report_power``         0.443 mW        0.531 mW        +0.087 mW
TT, sign-off power check     0.063 mW        0.078 mW        +0.014 mW
===========================  ==============  ==============  ==========

The rise, about a fifth at either corner, comes from the SLVT cells and the 499 cells that the
grade adds (53,376 placed against 52,877). At SS it is 0.1% of the 78.8 mW that
``report_power`` gives there with its default activity; at TT it is 0.02% of the 71.0 mW
workload.
