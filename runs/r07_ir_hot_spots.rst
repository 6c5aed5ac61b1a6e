R09: IR hot spots at 1.25 times the workload power
==================================================

The static IR drop of both rails was run at 1.25 times the workload power on the routed layout
of R07 with ``make ir-virus``. Each instance takes its power from sign-off's table of the
workload, with the macro additions of the limits file (58.81 mW in the table, 8 x 0.1 mW and
2 x 1.5 mW added, 62.61 mW in all), times exactly 1.25. The rails are fed at the 96 M9 points
of each rail in ``signoff/bump_sources.toml``, each a square as wide as the 1.6 um strap under it.
The layer values are those of the flow's IR stage, the platform's and the M8 and M9 values of
the extraction rules:

======================================  ============================================
layers                                  resistance
======================================  ============================================
M1 / M2 / M3 / M4 / M5                  1.268 / 0.832 / 0.654 / 0.487 / 0.463 ohm/sq
M6 / M7 / M8 / M9                       0.380 / 0.401 / 0.336 / 0.356 ohm/sq
V1 to V3 / V4, V5 / V6, V7 / V8         17.2 / 11.8 / 8.2 / 6.3 ohm a cut
======================================  ============================================

The run took 11 s and passed::

    power: 78.27 mW set on 350103 instances, target 78.27 mW (1.25 x 62.61 mW)
    VDD: worst 13.80 mV (1.97%) at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro (87.25, 111.17)
    VDD: worst clock cell 9.65 mV (1.38%) at clkbuf_0_g_element_bank_4__u_bank_port__001_
    VSS: worst 12.90 mV (1.84%) at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro (87.25, 110.78)
    VSS: worst clock cell 8.44 mV (1.21%) at clkbuf_0_g_element_bank_7__u_bank_port__001_
    ir_virus: pass, every rail within 3.0% and every clock cell within 2.0% of 0.7 V

VSS reads what sign-off's 1.47% at workload power gives when scaled. VDD reads 1.97% against
the 1.64% scaled from sign-off's 1.31%, and the difference lies at the macros. The router's solver
spreads each macro's current evenly along the macro's M4 supply stripes and gives the worst node of
those stripes (run R11, ``runs/r09_power_virus.rst``, which solved the solver's own network again),
and sign-off's solver treats the macros differently. A single run in OpenROAD on the final DEF, with
the same powers and feed points, read 1.51% and 1.59%, and there the standard cells' drops agreed
with the router's to within 2% at the median. The maps of both rails from this run are
``doc/ir_vdd.png`` and ``doc/ir_vss.png`` (``make ir-maps``).

Hot spots
---------

The trial placement of R02 read 2.09% on VDD and 2.35% on VSS, with the lane clock gates above
1.6%, and the core M5 pitch was then halved from 5.4 to 2.7 um. That earlier configuration had
never been timed, so it was built again on the frozen netlist as variant R09 (core M5 at 5.4 um,
``make final`` in 3 min 23 s on four threads), and both layouts were measured on the same bases.

Lanes round the keep-out. The M1 to M7 straps stop at the keep-out edge, where the ring on M6
and M7 joins the ends of the M5 to M7 straps. Lanes 0 and 1 flank it, and a cell there reaches
the grid over its M1 and M2 rails as far as the nearest M5 strap. Halving the M5 pitch halves
that run.
At 1.25 times the workload power the worst pin within 6 um of the keep-out read 1.35% on VDD
and 1.19% on VSS before the fix, and 1.03% on both rails after it.

Lane clock gates. Before the tree each lane's clock gate drives the whole gated clock of its
lane, so the placement stage's estimate (``flow/ir.tcl``, activity 0.25, macros at 3.0 and
1.5 mW, ``make ir-place``) finds the worst drop at these gates. On the frozen netlist it read
2.52% (lane 1) and 2.72% (lane 2) at 5.4 um, and 1.73% (lane 0) and 1.87% (lane 2) at 2.7 um.
After the tree a gate drives only its first buffer, and at 1.25 times the workload power the
four lane gates read 0.82 to 1.29% on VDD before the fix and 0.74 to 0.99% after it.

Macro pins. The five worst places of each rail are the macros' nodes along the north edge, and
the halved core pitch does not touch them, since the macro grids keep their own straps. The
solution spreads each macro's current along its M4 supply stripes, and the scale banks draw the
most for their width (2.4 mW each with their addition, on half an element bank's width). The
margin left is a point on VDD, so no change was made.

Bank clock roots. The worst standard cells are the 24x buffers at the roots of the banks' gated
clocks, in the top row under the macro row, where the core straps end. Each draws 24.8 to
28.2 uW at workload power, as much as the trunk's buffers and more than any other standard
cell. The worst read 1.65% on VDD before the fix and 1.38% after it.

Before and after
----------------

The variant's instances differ from those of R07 where its own tree and repairs named them, so
its power was mapped from the same table by name (``IR_VIRUS_MATCH=fill``). Of the 350,103 rows,
157,294 found an instance of the same name and 192,809 did not (4.97 mW at 1.25 times, most of
them fill cells at 0 mW). Of the variant's 3,363 instances without a row, 183 clock cells took the
power of the unmatched cell at the same place in the same tree (3.41 mW), 3,154 the mean of their
master's unmatched rows (1.90 mW) and 26 nothing, for 78.61 mW in all. Matched by name alone
(73.30 mW) the variant read 1.95% and 1.80% per rail and 1.55% and 1.30% at the clock cells.
Timing is the final stage's, and skew comes from ``make check-skew`` on each final database
with its SPEF.

================================================  ===================  ===================
figure                                            before (M5 5.4 um)   after (M5 2.7 um)
================================================  ===================  ===================
placement estimate, VDD / VSS                     2.52 / 2.72%         1.73 / 1.87%
1.25 x workload, VDD / VSS                        1.97 / 1.84%         1.97 / 1.84%
1.25 x workload, clock cells, VDD / VSS           1.65 / 1.38%         1.38 / 1.21%
1.25 x workload, lane clock gates, VDD / VSS      1.29 / 0.93%         0.99 / 0.79%
1.25 x workload, within 6 um of the keep-out      1.35 / 1.19%         1.03 / 1.03%
setup at SS, WNS / TNS                            +9.9 ps / 0          +14.8 ps / 0
worst hold, SS / FF                               +26.4 / +10.7 ps     +20.1 / +9.5 ps
core clock skew, SS / FF                          20.1 / 18.7 ps       23.1 / 18.4 ps
cells, area                                       52,278, 7,339 um2    52,010, 7,318 um2
================================================  ===================  ===================

The halved pitch took about 30% off the placement estimate. At 1.25 times the workload power it
took about a quarter off the VDD drop at the lane gates and round the keep-out, and a sixth off
that of VSS. It did not change the worst figure of either rail, which stays at the macros.
Timing moved by a few picoseconds either way: setup gained 4.9 ps, the worst hold lost 1.2 ps
and the skew at SS grew by 3.0 ps.

Worst places on the final layout
--------------------------------

The five worst places of each rail (``make ir-virus``, worst pin in 5 um windows at least 15 um
apart) are macro nodes. The worst places among the standard cells are listed below them.

====  =============  ==================  ==================================================  ======
rail  place (um)     drop                cells there                                         margin
====  =============  ==================  ==================================================  ======
VDD   87.2, 111.2    13.76 mV (1.97%)    scale bank 0 macro                                  1.03
VDD   152.1, 111.2   13.48 mV (1.93%)    element bank 6 macro                                1.07
VDD   51.0, 111.2    12.77 mV (1.82%)    element bank 2 macro                                1.18
VDD   175.8, 111.2   12.23 mV (1.75%)    element bank 7 macro                                1.25
VDD   135.4, 111.2   10.71 mV (1.53%)    element bank 5 macro                                1.47
VSS   87.2, 110.8    12.87 mV (1.84%)    scale bank 0 macro                                  1.16
VSS   111.6, 110.8   11.73 mV (1.68%)    element bank 4 macro                                1.32
VSS   34.3, 110.8    11.48 mV (1.64%)    element bank 1 macro                                1.36
VSS   10.5, 110.8    11.37 mV (1.62%)    element bank 0 macro                                1.38
VSS   135.4, 110.8   11.12 mV (1.59%)    element bank 5 macro                                1.41
VDD   120.6, 89.4    9.65 mV (1.38%)     bank 4 clock root and gate, ports 4 to 6, fill      1.62
VDD   25.2, 88.8     9.38 mV (1.34%)     bank 1 clock root and gate, drain multiplexer        1.66
VDD   179.6, 4.0     8.78 mV (1.25%)     lane 3, a leaf buffer of its tree                   1.75
VDD   135.6, 87.8    8.77 mV (1.25%)     fill engine and its check, bank ports 6 and 7       1.75
VDD   168.6, 17.0    8.45 mV (1.21%)     lane 3, two buffers of its tree                     1.79
VSS   167.9, 89.1    8.44 mV (1.21%)     bank 7 clock root and gate, drain multiplexer       1.79
VSS   66.9, 89.1     8.40 mV (1.20%)     bank 3 clock root and gate, bank ports 0 to 3       1.80
VSS   83.2, 83.7     8.22 mV (1.17%)     three band buffers, drain multiplexer, crossbar     1.83
VSS   183.4, 81.5    8.20 mV (1.17%)     drain engine, a band leaf buffer                    1.83
VSS   180.7, 66.4    7.88 mV (1.13%)     lane 3, a leaf buffer of its tree                   1.87
====  =============  ==================  ==================================================  ======

The margin is the points of the supply left to 3%.

Drop and skew (estimate)
------------------------

A clock cell that sits in a drop is slower, and the spread of these drops turns into skew.
``make ir-skew`` takes each clock cell's lost supply from the voltages of ``make ir-virus``, the
drop of VDD and the rise of VSS at its pins added (11.5 mV on average over the 344 clock cells,
16.0 mV at most). The sensitivity of each cell comes from the kit's libraries, as the change of
its clock arc's delay (rise and fall averaged, at 20 ps input slew and the third load step)
between the corners:

==================  ===================  ===================  ======================
corner pair         supplies             temperatures         delay change, per 10 mV
==================  ===================  ===================  ======================
TT to SS            0.70 to 0.63 V       25 to 100 C          4.5 to 6.1% (ICG 5.9%)
FF to TT            0.77 to 0.70 V       0 to 25 C            3.3 to 5.2% (ICG 5.2%)
==================  ===================  ===================  ======================

Each cell's delay is then scaled by 1 + sensitivity x lost supply, up to x 1.091 at SS and
x 1.075 at FF, as an instance derate on top of the design's 0.95 and 1.05. The function mode is
timed at SS and FF with the final SPEF, without and with the derates:

==========================  ===============  ===============  ===============  ===============
figure                      SS without       SS with          FF without       FF with
==========================  ===============  ===============  ===============  ===============
core clock skew             23.1 ps          26.2 ps          18.4 ps          18.7 ps
worst setup, TNS            +14.6 ps, 0      +14.3 ps, 0      +174.5 ps, 0     +174.5 ps, 0
worst hold                  +20.8 ps         +16.3 ps         +9.5 ps          +8.7 ps
==========================  ===============  ===============  ===============  ===============

The drop adds 3.1 ps of skew at SS and takes 4.5 ps of hold there, and every figure stays within
its limit. On the variant (M5 at 5.4 um) the same estimate added 3.9 ps of skew at SS (20.1 to
24.0 ps) and took 0.9 ps of hold at FF (10.7 to 9.8 ps). The corners differ in process and
temperature as well as in supply, and both slow a cell beyond what the supply alone does, so
these figures are an estimate and likely pessimistic. The derate leaves the cells' output slews
as they were. This session times one mode at one corner, so its port budgets refer to that
corner alone, and its figures without the drop differ from the final stage's by up to 1.0 ps.

Left unchecked
--------------

- The power is the workload's table times 1.25, not a power-virus vector. Sign-off's own IR
  check stays at 2.4% of the workload power.
- Each macro's current is spread evenly along its supply stripes, and its power rests on typical-only views and
  the limits file's additions, so the macro figures, which set both rails' worst drop, are
  estimates. The OpenROAD run that gave 1.51% and 1.59% was a single check, not a project target.
- The variant's power is mapped from R07's table, and the variant's own workload power was not
  run. The variant was taken through ``make final`` only, with no GDS, equivalence or sign-off.
- The placement estimate has a basis of its own (activity 0.25, macros at 3.0 and 1.5 mW) and
  compares the two placements only with each other. The trial placement of R02 rests on the
  netlist of R01 and was not run again.
- Dynamic drop was not analysed.
