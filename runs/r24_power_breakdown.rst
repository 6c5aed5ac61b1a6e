R33: power of release 3.1 by group and unit, and the idle run
=============================================================

Release 3.2 is to recover standard-cell power by clock gating. Its targets are measured on
standard cells alone, as sign-off's ``power_mw`` less ``macro_power_mw`` in the workload window
(at most 85% of 3.1's) and as the power of a named idle run on the final netlist and parasitics
(at most two thirds of 3.1's). This record gives both figures for release 3.1 and shows where the
cut can come from. The runs read the final layout of run R32 and its sign-off output::

    make power-breakdown POWER_FINAL=<r32>/release31/src/build/final \
        POWER_SIGNOFF=<r32>/signoff/dpc_cluster_r31

where ``<r32>`` is the build folder of run R32. Every figure is at TT.

Method
------

``make power-workload`` reads the final database, its parasitics and constraints into the router
with the TT libraries, gives every pin its activity from sign-off's activity file and writes the
power of each instance. A second evaluation follows with every register's data pins and outputs
held still at their own duty, so that the register's internal power is that of its clock pin
alone. A register's data power is its internal and switching power less that clock pin power.
The clock networks are traced from the clock ports through buffers, inverters and clock gates,
and each register keeps the nearest gate and the cell that drives its clock. The trace finds 353
clock cells, 14 of them gates, the same cells that sign-off counts as its clock group.

``make power-breakdown`` then takes the power of every instance from sign-off's own table and only
the split of each register and the kind of each cell from the run. Internal power of the run
agrees with sign-off's table within 0.02%. The run's switching power is about 4% higher, because
sign-off extracts its own parasitics. With sign-off's TT parasitics (``POWER_SPEF``) the run gives
13.708, 4.845, 11.757 and 28.149 mW for logic, clock, registers and macros against the table's
13.708, 4.842, 11.751 and 28.149 mW. The table's macros are 6.200 mW below the report's
``macro_power_mw``, and its standard cells agree with the report within 0.002 mW.

``make power-idle`` simulates the final netlist with the kit's cell models (``+nospecify``) and
the project's SRAM models. The testbench ``tests/power/idle_tb.sv`` drives ``core_clk`` at 909 ps
and ``reg_clk`` at 5 ns, releases both resets together after 32 and 6 cycles, holds ``scan_en``,
``test_mode`` and every request low with correct parity on the idle buses, and holds both ready
inputs high. It dumps the nets of the design's top level for 1,100 core cycles from the 64th
falling edge after the release, and the router gives each net's value changes to every pin on
it. The run starts from unknown state as the project's gate-level runs do. A 200-cycle trial with
random register contents gave 0.005 mW more standard-cell power, all of it leakage.

Workload
--------

The groups of sign-off's table, in mW:

=====================  ======  =====
group                  mW      share
=====================  ======  =====
clock tree             4.842   8.3%
register clock pins    8.668   14.8%
register data          3.081   5.3%
combinational          13.657  23.4%
macros                 28.149  48.2%
leakage (std. cells)   0.055   0.1%
total                  58.452
standard cells         30.303
=====================  ======  =====

By unit, in mW (clock is the clock cells inside a unit, the gates of the lanes and bank ports):

=======================  =====  =========  ========  =====  ======  =======  ======
unit                     clock  reg. pins  reg data  comb   macros  leakage  total
=======================  =====  =========  ========  =====  ======  =======  ======
lanes                    0.007  3.586      2.383     9.892          0.029    15.897
result queue                    1.716      0.001     0.004          0.003    1.724
sequencer                       1.068      0.008     0.031          0.003    1.110
address generators              0.052      0.015     0.020                   0.087
crossbar                        0.512      0.366     0.746                   1.624
fill                            0.394      0.133     0.610          0.004    1.142
drain                           0.787      0.165     0.617          0.005    1.574
bank ports               0.021                       0.371  28.149  0.003    28.544
BIST                            0.038                0.011          0.001    0.049
register file                   0.243      0.005     0.006                   0.255
command link and parity         0.269      0.005     0.151          0.001    0.426
spares
clock tree at top level  4.814                                               4.814
others                          0.004                1.197          0.005    1.207
=======================  =====  =========  ========  =====  ======  =======  ======

Empty cells are below 0.0005 mW. The command link row holds ``u_cmd_rx`` and the fill stream's
parity checker ``u_fill_check``. The others are the port, hold and repair buffers at the top level
and the reset synchronizers.

Idle
----

The window runs from 87.264 to 1,087.164 ns (999.9 ns, 1,100 ``core_clk`` and 200 ``reg_clk``
cycles). Only the 227 clock nets change in it. The block draws 9.853 mW, of which the macros draw
1.289 mW of leakage and the standard cells 8.564 mW: the clock tree 2.951 mW, the registers'
clock pins 5.539 mW and leakage 0.074 mW. The lanes' and banks' gates stay closed, so the lanes
draw 0.288 mW. The result queue draws 1.782 mW, the sequencer 1.099, the drain 0.830, the
crossbar 0.557 and the fill 0.417.

Register groups
---------------

``build/power/r31/registers.tsv`` gives each register group (unit and register name) its bits,
its gate, and in each run the share of its clock's cycles with an edge at the register, the share
of those edges that change its output (from the Q and QN activity), its clock pin power, the part
of that on edges that change nothing, and its share of the clock cells that drive it. The groups
with the most clock pin power on unused edges in the workload, in mW, where gate ``lane`` marks
the registers behind their lane's ``u_clock_gate`` and an empty cell is none:

========================================  ====  ====  ======  =====  ======  =====  =========  =========
group                                     bits  gate  change  pins   unused  leaf   idle pins  idle leaf
========================================  ====  ====  ======  =====  ======  =====  =========  =========
u_result/entry_data                       1024  none  0.000   1.315  1.315   0.539  1.364      0.539
u_seq/queue                               304   none  0.000   0.392  0.392   0.155  0.405      0.155
u_drain/buffer_data                       256   none  0.000   0.341  0.341   0.139  0.341      0.139
g_lane[*].u_lane/product_values           512   lane  0.491   0.619  0.315   0.273
u_fill/entry                              256   none  0.226   0.326  0.256   0.136  0.342      0.136
g_lane[*].u_lane/u_norm/running_mantissa  192   lane  0.084   0.232  0.213   0.104
g_lane[*].u_lane/u_norm/out_result        128   lane  0.002   0.159  0.159   0.068
g_lane[*].u_lane/u_norm/shifted           192   lane  0.328   0.235  0.158   0.107
u_xbar/lane_b                             256   none  0.493   0.310  0.157   0.151  0.341      0.151
g_lane[*].u_lane/operand_a and _b         512   lane  0.496   0.619  0.312   0.274
u_drain/out_data                          128   none  0.216   0.155  0.122   0.070  0.170      0.070
u_drain_mux/data                          128   none  0.216   0.155  0.122   0.071  0.170      0.071
u_seq/fill, drain and dot_regions         240   none  0.000   0.317  0.317   0.123  0.318      0.123
u_seq/head_write and head_read            160   none  0.003   0.207  0.207   0.080  0.213      0.080
========================================  ====  ====  ======  =====  ======  =====  =========  =========

The 2,740 registers behind the lanes' gates draw 3.348 mW at their clock pins in the workload,
where the gates are open in 99.7% of the cycles, and none in the idle run. The other 4,328
registers draw 5.321 mW, 4.915 mW of it on edges that change nothing, and 5.539 mW in the idle
run. The leaf column comes from the run's own parasitics.

Where the cut can come from
---------------------------

The workload target is 25.756 mW, 4.545 mW below 3.1's 30.301 mW. The ungated groups whose outputs
change on fewer than 1% of their edges are 167 groups of 3,143 bits. They draw 3.985 mW at their
clock pins on unused edges and a 1.637 mW share of the leaf clock cells above them, 5.622 mW in all.
The 15 largest of them (2,432 bits: the result queue's entry data, regions, rows and write data,
the sequencer's queue, regions and heads, the drain buffer, and the command link's response, head
and tail data) hold 4.406 mW. The change share is a lower bound of a gate's enable, so these
figures are bounds. The cut needs nearly all of them, with the tree below each gate quiet, less
the gates' own power (2 uW an ICGx1 in the workload). Groups with data moving (the fill entries at
0.226, the crossbar's lane_b at 0.493) save only as much as their load enables are low, which the
bit activity cannot tell, and a second gate in the lanes could take up to 0.159 mW of
``out_result`` and 0.213 mW of ``running_mantissa``. Combinational power, 13.657 mW, is not
touched by gating.

The idle target is two thirds of 8.564 mW, 5.709 mW (5.712 mW at the check's bar of 0.667),
2.855 mW below. Gates on ``u_result/entry_data``, ``u_seq/queue`` and ``u_drain/buffer_data``
would take up to 2.943 mW of clock pins and leaf cells, and every ungated group together holds
7.779 mW.

Checks
------

``make check-power-workload`` and ``make check-power-idle`` take the two releases' report and idle
summary and a bar. Release 3.1 against itself fails at 0.85 (30.301 mW over 25.756 mW) and at
0.667 (8.564 mW over 5.712 mW) and passes at 1.0. Each ``-bad`` target passes because the check
refuses 3.1 against itself at its bar, a report without ``macro_power_mw`` and an idle summary of
another run.

=========================  ========
step                       wall (s)
=========================  ========
make power-workload        5.1
make power-idle            7.7
  of it, the simulation    1 to 2
make power-breakdown       18.7
=========================  ========

The checks judged 3.2 in runs R35 and R36 (``runs/r27_power.rst``). The idle run sees no edge at a gated
register, and the lanes' gates are open through the workload window, so the workload figures do
not show what finer gating inside the lanes would save.
