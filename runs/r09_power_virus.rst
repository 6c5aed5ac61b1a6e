R11: the power virus at 1.25 times, with each macro at its figure
==================================================================

The requirements define the power virus as a bench run with all four lanes on random data, every
bank accessed each cycle and both streams moving. The bench's workload run (``test=workload``)
is that run, and sign-off's power check takes its activity in a window of 2,562.6 ns
(1,775.9 to 4,338.4 ns). Run R11 is ``make ir-virus`` on the layout and sign-off of release 1.0
(run R10), after the change that holds each macro to at least its figure before the factor of
1.25::

    make ir-virus IR_LAYOUT=<release>/final/dpc_cluster IR_SIGNOFF=<release>/signoff/dpc_cluster \
        IR_VIRUS_DIR=build/h_virus/run

where ``<release>`` is the build folder of release 1.0.

Macro power in the window
-------------------------

The figures are those of the specification's budget (3.0 mW for a 256 x 64 and 1.5 mW for a
256 x 32, every bank accessed every cycle), set once in ``IR_MACRO_FIGURES`` of
``scripts/ir.mk``. The window's power comes from sign-off's table of instances, and the limits
file adds 0.1 mW to each 256 x 64 and 1.5 mW to each 256 x 32 before sign-off's own IR check.

==============  ======  =========  ==============  ======  =====  ============
macro           master  window mW  with addition   figure  taken  at 1.25x, mW
==============  ======  =========  ==============  ======  =====  ============
element bank 0  256x64  3.418      3.518           3.0     3.518  4.398
element bank 1  256x64  3.407      3.507           3.0     3.507  4.384
element bank 2  256x64  3.410      3.510           3.0     3.510  4.388
element bank 3  256x64  3.429      3.529           3.0     3.529  4.411
element bank 4  256x64  3.440      3.540           3.0     3.540  4.424
element bank 5  256x64  3.088      3.188           3.0     3.188  3.985
element bank 6  256x64  3.155      3.255           3.0     3.255  4.069
element bank 7  256x64  3.166      3.266           3.0     3.266  4.082
scale bank 0    256x32  0.877      2.377           1.5     2.377  2.971
scale bank 1    256x32  0.903      2.403           1.5     2.403  3.004
==============  ======  =========  ==============  ======  =====  ============

The scale banks fall below their figure in the window, because each operand stream reads a scale
once a block. Element banks 0 to 4 charge 2.94 mW of internal power, which is an access in every
cycle, but banks 5 to 7 charge 2.62 to 2.66 mW, an access in about nine cycles of ten. Their
switching and leakage power keeps them above 3.0 mW. With the additions every macro stands above
its figure, so the rule raised nothing on release 1.0. Without them the scale banks would have
been raised by 0.62 and 0.60 mW.

The rule
--------

``make ir-virus`` now takes each macro's power from the table with its addition, raises it to the
figure of its master where it lies below, and then applies the factor. A macro is an instance of
a BLOCK master of the macro LEFs or of a master that has a figure or an addition. A macro without
a figure, or without its own row in the table, fails the run in every matching mode, and the
router's step fails a macro that reaches it at 0 mW. The run writes ``macros.tsv`` with the
columns of the table above.

Results
-------

The run took 14 s and passed::

    ir_virus: macros raised to their figures by 0.000 mW, 62.61 mW in all; scaled by 1.25 to 78.27 mW
    power: 78.27 mW set on 350103 instances, target 78.27 mW (1.25 x 62.61 mW, sign-off's 62.61 mW and 0.00 mW raising macros to their figures)
    VDD: worst 13.80 mV (1.97%) at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro (87.25, 111.17)
    VDD: worst clock cell 9.65 mV (1.38%) at clkbuf_0_g_element_bank_4__u_bank_port__001_ (BUFx24_ASAP7_75t_R, 120.58, 89.37), 344 clock cells
    VSS: worst 12.90 mV (1.84%) at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro (87.25, 110.78)
    VSS: worst clock cell 8.44 mV (1.21%) at clkbuf_0_g_element_bank_7__u_bank_port__001_ (BUFx24_ASAP7_75t_R, 167.89, 89.10), 344 clock cells
    ir_virus: pass, every rail within 3.0% and every clock cell within 2.0% of 0.7 V

The voltage files are byte for byte those of the IR run of R10, so the maps, the hot places of
``runs/r07_ir_hot_spots.rst`` and the drop-to-skew estimate stand as they were. The worst figure
of each rail is the larger of the voltage file's and the solver's log, which gives three digits
(13.8 and 12.9 mV), while the voltage files give 13.76 and 12.87 mV.

=================================  =================  =================
figure                             R10                R11
=================================  =================  =================
power at 1.25 times                78.27 mW           78.27 mW
macros raised to their figures     (no rule)          0.00 mW
VDD, worst                         1.97% (13.80 mV)   1.97% (13.80 mV)
VSS, worst                         1.84% (12.90 mV)   1.84% (12.90 mV)
clock cells, VDD / VSS             1.38 / 1.21%       1.38 / 1.21%
within 6 um of the keep-out        1.03 / 1.03%       1.03 / 1.03%
=================================  =================  =================

The same target with ``IR_VIRUS_SCALE=1.0 IR_VIRUS_MATCH=fill`` read 1.57% on VDD and 1.47% on
VSS at the workload's own power. Sign-off read 1.31% and 1.47% at that power, so the two agree
on VSS and differ on VDD.

How the solver takes a macro
----------------------------

Earlier records read the single row of each macro in the voltage file as a single node that takes
the macro's whole current. The solver's network was written once as a SPICE deck for each rail
(``write_pg_spice`` after the same analysis, in a session outside the project's targets) and
solved apart. Its 350,093 standard-cell voltages agree with the solver's to 4 uV on VDD and
26 uV on VSS, and its worst node is the reported figure (13.758 and 12.871 mV). In that network
no macro has a node of its own. Its current is spread evenly over 1,870 (256 x 32) or 3,795
(256 x 64) nodes along its M4 supply stripes, which are resistive shapes of the grid, and the
voltage file gives the worst of these nodes at the mean place of the macro's pins. The worst
nodes of both rails are the west ends of the outer stripes of scale bank 0, 4.2 um (VDD) and
5.5 um (VSS) from the nearest M5 strap.

Bound from the pins and straps
------------------------------

``make ir-macro-bound`` (``scripts/ir_macro_bound.py``) takes each macro's pin stripes from its
LEF, the M4 to M5 vias on them from the final DEF, the macro's current from ``macros.tsv`` and the
M4 and V4 values that the run printed (0.487 ohm a square, 11.8 ohm a cut). Each stripe carries a
share of the current in proportion to its length. With a load spread evenly at a density of
``i`` along a stripe of ``r`` ohm/um, an end of length ``a`` beyond the last via drops
``i r a^2 / 2`` and a span ``s`` between vias ``i r s^2 / 8``, and each via adds the current of its
reach times its resistance. The same current is then taken drawn at the vias, drawn whole at the
worst point of each stripe, and entering one node at the mean place of the pins. The M5 straps'
own voltage is held in every case.

=====================================  =============================  ==============================
figure                                 VDD, scale bank 0              VSS, scale bank 0
=====================================  =============================  ==============================
current at 1.25 times                  4.244 mA                       4.244 mA
pin stripes                            55 of 0.096 x 8.264 um         55 of 0.096 x 8.264 um
M5 straps over the macro               2, at x 87.417 and 90.117 um   1, at x 88.767 um
vias to M5                             110 of 2 cuts, 5.90 ohm each   55 of 2 cuts, 5.90 ohm each
in-pin drop, spread evenly (solver)    0.750 mV                       1.212 mV
in-pin drop in the solver's network    0.667 mV                       1.218 mV
drawn at the vias                      0.311 mV                       0.455 mV
drawn at each stripe's worst point     2.141 mV                       2.669 mV
entering one node                      28.7 mV                        57.8 mV
=====================================  =============================  ==============================

The network's in-pin drop is the worst M4 node less the M5 strap node on the same stripe. On
element bank 6 the calculation gave 1.540 mV (VDD) and 0.829 mV (VSS) against the network's 1.456
and 0.753 mV. Over all ten macros the target printed::

    VDD: solver's figure 13.76 mV (1.97%) at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro, in-pin drop 0.750 mV of it
    VDD: bound 13.32 to 17.04 mV (1.90 to 2.43%), the top at g_element_bank[6].u_bank_port/g_macro.u_sram/u_macro; joined at one node 49.36 mV (7.05%)
    VSS: solver's figure 12.87 mV (1.84%) at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro, in-pin drop 1.212 mV of it
    VSS: bound 12.11 to 14.80 mV (1.73 to 2.11%), the top at g_element_bank[4].u_bank_port/g_macro.u_sram/u_macro; joined at one node 72.79 mV (10.40%)

The solver's figure therefore overstates the drop of a macro whose current leaves its pins at the
vias by at most 0.44 mV on VDD and 0.76 mV on VSS, and understates one that draws each stripe's
share at its far end by up to 3.6 mV on VDD (element bank 6) and 3.1 mV on VSS (element bank 4).
Both ends stay within 3%. A single node would read 7.05% on VDD, so the solver's 1.97% cannot come
from one. The top of the VDD bound sits at the element banks whose two VDD straps leave 8.3 um of
stripe beyond the last one (banks 1, 2, 5 and 6), since the macro grid's M5 pitch of 5.4 um falls
on a 16.72 um macro at either two or three straps.

Bad inputs
----------

``make ir-virus-bad`` on the release layout refused every bad input, the three new ones
included::

    FAIL macro g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro (fakeram7_256x32) has no row in build/h_virus/bad/macro_dropped.tsv
    ir_virus refuses a power table without a macro's row
    FAIL macro g_element_bank[0].u_bank_port/g_macro.u_sram/u_macro (fakeram_256x64) has no figure
    ir_virus refuses a macro without a figure
    FAIL 10 macros have no power above 0 in the power list, the first g_element_bank[0].u_bank_port/g_macro.u_sram/u_macro
    ir_virus refuses macros at 0 mW in the router

The table without a macro's row drops the instance named in ``tests/cases/ir/macro_dropped.txt``
from sign-off's table, and the figures without a master's figure leave out the first of
``IR_MACRO_FIGURES``. The cut M5 straps read 5.12% and 5.13%, and the unparsed table, the report
without power, the missing table and the rows of no instance were refused as before.

Left unchecked
--------------

- The power is the window of the workload run, not a vector in which every bank is accessed each
  cycle. Element banks 5 to 7 and the scale banks reach their figures through the limits file's
  additions and their switching and leakage power, not through their activity.
- The difference on VDD between this run and sign-off's (1.57% against 1.31% at the workload's
  power) was not traced. The feed points and the M8 and M9 values differ between the two.
- The bound rests on the macros' abstract views, which have no supply grid inside, on a share of
  the current in proportion to stripe length, and on strap voltages that do not move with the
  spread. The SPICE deck was a single check, not a project target.
- The run used the release build. ``make signoff``, ``make ir-maps`` and ``make ir-skew`` were
  not run, and dynamic drop was not analysed.
