R33: workload power of a layout before sign-off
===============================================

Release 3.2 compares its clock-gating settings after the clock tree by their power on the
workload's activity. Sign-off measures that power on its own simulation of the flat netlist,
which takes about 25 minutes, and ``make power-workload`` reuses the activity file of that
simulation, which a new netlist does not have. ``make power-estimate`` makes the activity itself:
it runs the bench's workload test on the layout's netlist and reads the power from the layout's
database::

    make power-estimate ESTIMATE_SRC=<copy> ESTIMATE_DB=<build>/cts/dpc_cluster.odb \
        [ESTIMATE_NETLIST=<netlist>] [ESTIMATE_SPEF=<spef>] ESTIMATE_DIR=<folder>

where ``<copy>`` is the release's copy, whose bench, reference model and design description are
used. Every figure is at TT and every run used 4 threads.

Method
------

Without ``ESTIMATE_NETLIST`` the router writes the netlist from the database, leaving out the
cells that have supply pins alone (taps and fillers). Written so from the final database of 3.1,
it is the final netlist byte for byte.

The netlist is simulated with the kit's cell models and the project's SRAM models, as in the
idle run, and with the bench's files, include folders and defines as the ``sim`` target lists
them, run as ``+test=workload`` at the design's period. The bench is not changed.
``tests/power/workload_tb.sv`` instantiates it and opens the dump of the design's top level at
the first DOT response, where the bench's ``workload_start_ns`` is taken. The bench gives
``workload_end_ns`` only when the test ends, so ``scripts/vcd_window.py`` cuts the dump there
afterwards. It fails unless the log ends in ``BENCH PASS``, gives both figures, and the dump opens
within ``ESTIMATE_ALIGN_PS`` (1 ps) of the window's start. It counts the clock cycles of the
window and the signals unknown at its start.

The router run is that of ``make power-idle`` (``scripts/power_run.tcl``), which fails where more
than 1% of the pins have no activity from the dump. With ``ESTIMATE_SPEF`` it reads those
parasitics. Without it, it estimates them from the placement as the tree stage does, with the
clocks propagated. The summary gives the groups and units of "Power of release 3.1 by group and
unit, and the idle run", the window, the parasitics and the count of annotated pins, and with
``ESTIMATE_REPORT`` sets sign-off's figures beside it.

``make power-estimate-compare`` gives two estimates by group and by unit, and ``make
check-power-estimate`` holds the new estimate's standard cells to ``ESTIMATE_BAR`` (0.85) of the
old one's. Both refuse estimates of two windows, and the check refuses an estimate on extracted
parasitics against one on the placement's.

Release 3.1 against sign-off
----------------------------

On the final netlist, database and parasitics of run R32, with the bench of the 3.1 copy, the
window runs from 1,775.865 to 4,338.425 ns, exactly sign-off's. It holds 2,816 ``core_clk`` and
512 ``reg_clk`` cycles. No signal is unknown at its start, and 237,389 pins are annotated from the
dump with none left out. The standard cells draw 30.755 mW against sign-off's 30.301 mW
(``power_mw`` 64.650 less ``macro_power_mw`` 34.349), 0.454 mW or 1.5% more.

The difference is that of the parasitics. Sign-off extracts its own, and on the final
parasitics the router gives 30.765 mW with sign-off's activity file (``make power-workload``),
0.010 mW more than with the simulation's activity. The simulator and the window change the
standard cells' power by 0.03%. On sign-off's own parasitics the power record found the router
within 0.01 mW of sign-off's table for each kind of cell. In mW:

=====================  ========  ======================  ========  ============
group                  sign-off  sign-off's activity on  estimate  estimate less
                       table     the final parasitics              sign-off
=====================  ========  ======================  ========  ============
clock tree             4.842     4.964                   4.964     +0.122
register clock pins    8.668     8.668                   8.674     +0.005
register data          3.081     3.132                   3.129     +0.048
combinational          13.657    13.947                  13.935    +0.278
leakage                0.055     0.055                   0.055     0.000
standard cells         30.303    30.765                  30.755    +0.453
macros                 28.149    28.330                  28.335    +0.186
=====================  ========  ======================  ========  ============

Sign-off's register clock pins are taken from the router run, as in the power record. The
estimate's macros are comparable with sign-off's table, not with ``macro_power_mw``, which is
6.2 mW higher.

Release 3.1 after the tree
--------------------------

On the database after the tree, with the netlist written from it (52,274 instances, 762 fewer
than the final netlist) and parasitics estimated from the placement, the standard cells draw
30.025 mW, 0.730 mW (2.4%) below the final estimate. Combinational power falls by 0.663 mW, most
of it in the fill (0.188 mW), the top-level port and repair buffers (0.181), the drain (0.128)
and the crossbar (0.091). The final layout has 762 more instances, and its wires are routed
where these are estimated. The clock tree draws
4.928 mW (final 4.964) and the register clock pins 8.677 mW (8.674). The macros draw 27.281 mW.
An estimate after the tree is therefore compared only with another after the tree.

Trial A3 of release 3.2
-----------------------

The database after the tree of trial A3 (130 clock gates and 720 clock cells, against 14 and 353
in 3.1) was run with the netlist written from it (51,984 instances) and the bench of 3.1, which
the trial's sources hold unchanged. The bench passes and the window is 3.1's. In mW, with 3.1 after the tree:

=====================  ======  ======  ======  ======
group                  3.1     A3      change  %
=====================  ======  ======  ======  ======
clock tree             4.928   4.411   -0.518  -10.5
register clock pins    8.677   6.866   -1.811  -20.9
register data          3.101   3.254   +0.153  +4.9
combinational          13.272  13.318  +0.046  +0.3
leakage                0.046   0.047   +0.001  +2.5
standard cells         30.025  27.897  -2.128  -7.1
macros                 27.281  27.196  -0.085  -0.3
=====================  ======  ======  ======  ======

Standard cells by unit, in mW, with the change of the clock cells in the unit and of the register
clock pins:

=======================  ======  ======  ======  ===========  ==============
unit                     3.1     A3      change  clock cells  reg. clock pins
=======================  ======  ======  ======  ===========  ==============
lanes                    16.037  16.007  -0.031  +0.005       -0.030
result queue             1.729   1.486   -0.243  +0.005       -0.250
sequencer                1.109   0.692   -0.417  +0.008       -0.424
address generators       0.082   0.057   -0.025  +0.005       -0.027
crossbar                 1.549   1.440   -0.109  +0.004       -0.037
fill                     0.980   0.915   -0.065  +0.021       -0.207
drain                    1.470   0.917   -0.554  +0.037       -0.576
bank ports               0.393   0.366   -0.027
BIST                     0.049   0.038   -0.011               -0.011
register file            0.255   0.255   0.000
command link and parity  0.412   0.273   -0.139  +0.006       -0.249
clock tree at top level  4.901   4.293   -0.608  -0.608
others                   1.058   1.158   +0.100
=======================  ======  ======  ======  ===========  ==============

Empty cells are below 0.0005 mW. The fill's register data rises by 0.042 mW and its
combinational power by 0.080 mW, the drain's register data by 0.084 mW and the command link's
combinational power by 0.101 mW. The result queue's clock pins fall by only 0.250 of the
1.720 mW they draw in 3.1. The standard cells of A3 are 0.929 of 3.1's after the tree, so
``make check-power-estimate`` fails A3 at the bar of 0.85 (27.897 mW over 25.521 mW).

Checks
------

``make check-power-estimate-bad`` passes because the check refuses 3.1's estimate after the tree
against itself at 0.85 and the same estimate with the parasitics line of an extracted run. ``make
power-estimate-bad`` passes because ``scripts/vcd_window.py`` refuses the run's log with a
``BENCH FAIL`` line in place of ``BENCH PASS`` and the log with the window's start moved to
1,000 ns, which the dump opens 775.9 ns after.

==========================================  ===========  =============  ======
step (wall, s)                              3.1 final    3.1 after the  A3
                                                         tree
==========================================  ===========  =============  ======
netlist from the database                   (given)      under 1        under 1
simulation                                  18           17             35
window cut                                  16           15             15
router run                                  9            8              7
make power-estimate in all                  45           41             59
==========================================  ===========  =============  ======

The two runs of 3.1 ran side by side, and A3 alone. Alone, a simulation of 3.1 took 9 to 10 s.
Why A3's takes 35 s was not looked into.

Not covered
-----------

The bench runs ``core_clk`` at 910 ps, not 909 ps, because it rounds the period in picoseconds
after adding half a picosecond. Sign-off's run has the same window of 2,816 cycles of 910 ps, so
the comparison holds, but every activity is 0.11% below that of the 909 ps clock. The estimate
after the tree misses what routing, the ECO and the final stage add (0.730 mW on 3.1). A3 was
compared after the tree only, and its register groups were not broken down. The netlist, when
given, is not checked against the database beyond the count of pins without activity.
Sign-off's own simulator and parasitics were not run.
