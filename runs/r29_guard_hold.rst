R39, R40: the starvation guard's hold in 1.4, 2.0 and 3.2
=========================================================

The guard of 2.0 and 3.2 counted only the cycles that operand reads and result writes take from
the DRAIN's beat, but a full count held DOTs until the beat's access was made. Once the reads
that tripped it had ended, only the FILL kept the DRAIN from its bank, and DOTs on other banks
waited for the FILL to end. Release 1.3, the 1.1 GHz part's netlist, still had the guard of 1.0,
which counts every cycle that the beat waits. R39 laid out 1.4 (the 1.1 GHz part with the mended
guard, in the 1.3 tile), 2.0 and 3.2 in the development folder and signed them off with
``--record``, 3.1 beside them. R40 is the release run from a fresh clone.

The mend
--------

The drain keeps a flop, ``dot_waiting``, that records whether its beat waited in the cycle before
with an operand read or a result write on one of its banks, and ``starved`` is the full count
and that flop. A cycle in which the beat waits on the FILL alone lets DOTs issue in the next
cycle and keeps the count at 16, so the next denial by an operand read or a result write holds
DOTs again from the cycle after it. 1.4 takes the whole guard of 2.0 and 3.2 with this rule.

The hazards run ends with two cases: sixty one-block DOTs beside a FILL and a DRAIN that share a
bank (``guard_case``), and the same with a 16-block DOT on the DRAIN's bank ahead of them
(``guard_hold_case``). Each fails when two DOT responses are more than 8 cycles apart, in the
second case from the 16-block DOT's response on. At five lanes the FILL and the DRAIN use bank 7
in single mode and the DOTs banks 0 to 6; at three and four lanes banks 0 and 1 and 2 to 7.
Cycles count from the FILL's transfer (simulator, ``+test=guard``, four lanes):

==========================  ======================================  ===============================
RTL                         guard_case: DOTs, longest gap           guard_hold_case: 16-block DOT,
                                                                    one-block DOTs, longest gap
==========================  ======================================  ===============================
1.3                         29 to 376, 115 cycles (41 to 156)       89, 220 to 456, 131 cycles
2.0 and 3.2 before          29 to 265, 4 cycles                     89, 220 to 456, 131 cycles
1.4, 2.0 and 3.2 after      29 to 265, 4 cycles                     89, 95 to 331, 6 cycles
==========================  ======================================  ===============================

At three lanes the figures are the same, and at five lanes one cycle later (the unmended 1.3
guard 115 and 131 cycles, the first mend 131, the mend 4 and 6). Verilator gave the same lines
in sign-off's bench check at four lanes. Only ``+test=guard`` ran at three and five lanes, by a
scratch top that sets the parameter; the full runs are at four lanes, as the design description
sets.

The two earlier guards stand as faults in each configuration (``tests/faults/*_guard_counts_fill``
and ``*_guard_holds_on_fill``), and sign-off's fault check must see the hazards run fail on each.

Layouts
-------

1.4 is the 1.3 copy with the grade's flow (``grade/04_flow.patch``, ``07_spares.patch``) at
909 ps, its pins taken from the 1.3 final DEF. It routed at the first try: +16.6 ps at SS and
+9.3 ps of hold at FF in the flow, 53,504 cells, 42 spare clusters (840 cells, 168 SLVT), every
logic cell within 20.18 um of one.

2.0 and 3.2 were laid out again from the mended RTL by the flows of R37 first. Synthesis of the
mended RTL moved cells in units that the mend does not touch (2.0: 48,511 cells against 48,311,
the register block +47 and the result queue +84), and the placements came out otherwise:

==========================================================  ============  ============  ================
2.0 layout                                                  placed WNS    tree, after   global route,
                                                                          repair        after repair
==========================================================  ============  ============  ================
mended RTL, flow of R37                                     -121.0 ps     -98.7 ps      -166.6 ps
north port buffers under their pins after repair            -13.7 ps      -31.6 ps      -55.3 ps
north input buffers under their pins after repair           -53.4 ps      -90.3 ps      -117.7 ps
north port buffers under their pins before placement        -23.4 ps      -28.4 ps      -58.2 ps
released synthesis with the hold rule as gates (kept)       -21.4 ps      +8.1 ps       -0.7 ps
==========================================================  ============  ============  ================

In the first layout the input buffers of the north stream pins stood up to 132 um from their
pins (43 to 73 um in R37), so the ports' drivers ran the wire; ``fill_tdata[25]`` reached
``u_fill_check`` 121 ps late. Placing the buffers under their pins moved the loss to the drain's
output mux, whose head pointer then drove long wires to the buffers, and the tree stage's repair
gave up on the misses ("taken back"). Each of the four missed the 20 ps bound at global route, so
detailed routing did not start. The kept 2.0 takes the synthesis of 2.0 as released (grade
patches 01 to 08) and adds the hold rule as three gates (``grade/guard_netlist.py``): a flop and
an AND2 for ``dot_waiting`` from the nets of the waiting beat (``_1081_``) and of the denial by
operand reads and result writes (``_1074_``), and a NOR2 for ``starved`` in place of the
inverter, whose net stays on the count's own logic. The equivalence proof finds that netlist
equal to the mended RTL. It placed and routed as the release did: +7.4 ps at SS and +10.3 ps of
hold at FF in the flow, 53,882 cells.

3.2 met timing with the flow of R37 (+15.9 ps at SS), but the global router's repair left 61
gcells over capacity in the band over the keep-out and 1 at the bank 2/3 mouth. Before repair
the global route saw -116.6 ps where the tree stage had +2.9 ps: nets from the core reset to the
drain mux's clock gates detoured round the keep-out, and the repair's buffers and resized cells
added their wires to the band. About 60 of the north ports' buffers also stood in the band's
rows, under their pins:

==========================================================  ====  =============  ===========  =========
3.2 layout                                                  band  band, before   bank 2/3     setup SS
                                                                  repair         mouth        (flow)
==========================================================  ====  =============  ===========  =========
mended RTL, flow of R37                                     61    23             1            +15.9 ps
A: port buffers beside the band's rows                      18    13             0            +7.2 ps
B: A, and the band's rows kept clear of cells               40    40             1            +22.7 ps
C: tree stage repairs setup on global routes                35    29             0            +18.8 ps
A and C (kept)                                              21    29             0            +18.2 ps
==========================================================  ====  =============  ===========  =========

A moves the buffers of the 69 north ports whose pins stand over the band to the nearer end of
it. B adds an exclusive region with no members over the band's rows (a hard blockage stopped on
the taps there). C runs a global route at the tree stage and repairs setup on its parasitics
(-207.4 ps before, -17.0 ps after). A alone came closest to the bar of 13 but with 7.2 ps of
setup; A and C together keep 18.2 ps and 21 gcells. Emptying the rows made it worse, so the
overflow there is the wires that pass between the keep-out and the macro row, not the cells in
it. The miss stands in ``signoff/pending`` as ``congestion_band``.

The A change also made 3.2's clock tree about 65 ps deeper at SS (mean register arrival 353.1 ps
against 288.8 ps in C alone and in the flow of R37), and its clock power 5.10 mW against 4.26 mW
in R37, which moves the workload power check from 0.876 to 0.902 of 3.1. That cause was found
after the release run had started on the kept layout, and no layout with C alone was signed off.

The first 2.0 netlist of the hold rule named the AND2 as its output net. The layout and the
equivalence proof took it, but Verilator refused the final netlist, so the scan shift check
failed in R39; the AND2 now has a name of its own, and the layout is the same.

Sign-off (R39)
--------------

SIGNOFF PASS for ``dpc_cluster_r14``, ``dpc_cluster_1g2`` and ``dpc_cluster_r32``, 30 passed each
(``--record``, ``runs/signoff.csv``). The sign-off of 3.1 beside them was stopped to free memory
after the first sign-off of 2.0 was killed by the kernel for want of it; R40 signs 3.1 off.

::

    SIGNOFF PASS dpc_cluster_r14: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS dpc_cluster_1g2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS dpc_cluster_r32: 30 passed; not applicable: antenna, rebuilt, levels, record

=========================================  ======================  ======================
figure                                     1.3 (R22)               1.4 (R39)
=========================================  ======================  ======================
setup, function, SS / TT / FF              +12.4 / +118.1 /        +11.7 / +115.3 /
                                           +173.1 ps               +166.7 ps
hold, function, SS / TT / FF               +24.7 / +16.2 /         +23.8 / +17.6 /
                                           +9.4 ps                 +8.8 ps
shift, setup SS / hold FF                  +3,562 / +9.4 ps        +3,590 / +8.8 ps
minimum period at SS, model / sign-off     899.9 / 896.6 ps        886.8 / 897.3 ps
workload power, total / macros             62.7 / 32.1 mW          63.0 / 32.2 mW
IR at 1.25x, VDD / VSS                     1.97 / 1.84%            1.97 / 1.84%
  bounded from the macro pins              1.90-2.44%, 1.73-2.12%  1.91-2.45%, 1.73-2.12%
  at clock buffers and gates               1.38 / 1.21%            1.42 / 1.26%
clock-cell drop, sign-off's IR             1.13 / 1.05%            1.16 / 1.07%
skew, SS / FF                              23.1 / 18.4 ps          39.7 / 25.2 ps
  with the 1.25x drop (estimate)           26.2 / 18.7 ps          46.9 / 26.0 ps
port-register spread, SS / FF              6.2 / 7.5 ps            16.8 / 6.9 ps
SLVT cells, spares counted                 11.34%                  10.81%
placed cells, cell area                    52,877, 7,445.3 um2     53,504, 7,543.8 um2
spares, logic cell to a cluster            638 left, 21.89 um      840 (168 SLVT), 20.18 um
model arcs against flat timing             within 5.0 ps (passed)  within 0.85 ps
=========================================  ======================  ======================

=========================================  ======================  ======================
figure                                     2.0 (R37)               2.0 (R39)
=========================================  ======================  ======================
setup, function, SS / TT / FF              +15.4 / +109.4 /        +2.4 / +90.7 /
                                           +149.3 ps               +137.1 ps
hold, function, SS / TT / FF               +18.7 / +13.5 /         +27.3 / +16.3 /
                                           +6.7 ps                 +10.3 ps
shift, setup SS / hold FF                  +3,540 / +6.7 ps        +3,550 / +10.3 ps
minimum period at SS, model / sign-off     816.0 / 817.6 ps        822.5 / 830.6 ps
workload power, total / macros             71.0 / 37.0 mW          70.9 / 36.8 mW
IR at 1.25x, VDD / VSS                     2.27 / 1.99%            2.27 / 1.99%
  bounded from the macro pins              2.08-2.88%, 1.87-2.43%  2.08-2.87%, 1.87-2.42%
  at clock buffers and gates               1.55 / 1.44%            1.55 / 1.57%
clock-cell drop, sign-off's IR             1.26 / 1.23%            1.24 / 1.29%
skew, SS / FF                              31.0 / 19.7 ps          18.9 / 19.8 ps
  with the 1.25x drop (estimate)           36.1 / 19.7 ps          24.0 / 19.7 ps
port-register spread, SS / FF              12.6 / 6.6 ps           8.9 / 6.4 ps
SLVT cells, spares counted                 13.39%                  12.58%
placed cells, cell area                    53,460, 7,529.6 um2     53,882, 7,551.4 um2
spares, logic cell to a cluster            840 (168 SLVT), 20.96   820 (164 SLVT), 21.04 um
model arcs against flat timing             within 3.3 ps           within 4.2 ps
=========================================  ======================  ======================

=========================================  ======================  ======================
figure                                     3.2 (R37)               3.2 (R39)
=========================================  ======================  ======================
setup, function, SS / TT / FF              +12.0 / +117.6 /        +25.7 / +124.2 /
                                           +166.5 ps               +176.7 ps
hold, function, SS / TT / FF               +30.7 / +18.3 /         +24.6 / +16.4 /
                                           +10.7 ps                +9.7 ps
shift, setup SS / hold FF                  +3,574 / +10.7 ps       +3,487 / +9.7 ps
minimum period, SS function model          888.5 ps                889.4 ps
workload power, total / macros             60.79 / 34.24 mW        61.57 / 34.24 mW
  standard cells (bar: 85% of 3.1)         26.55 mW (0.876)        27.33 mW (0.902)
idle run, standard cells (bar: 2/3)        4.22 mW (0.493)         4.86 mW (0.568)
clock gates                                293                     271
IR at 1.25x, VDD / VSS                     1.60 / 1.21%            1.60 / 1.22%
macro bound's top, VDD / VSS               2.14 / 1.70%            2.14 / 1.70%
clock cells, VDD / VSS                     1.11 / 1.21%            1.02 / 1.17%
share left to the chip c, VDD / VSS        0.86 / 0.79 point       0.86 / 0.83 point
skew, SS / FF                              36.9 / 26.2 ps          38.3 / 24.1 ps
skew with the 1.25x drop, SS / FF          38.4 / 26.9 ps          44.4 / 26.6 ps
port-register spread, SS / FF              14.3 / 14.5 ps          11.4 / 8.3 ps
SLVT cells                                 10.70%                  10.26%
placed cells, spares                       50,849, 576             51,136, 608
band over the keep-out, bank 2/3 mouth     17, 0 gcells            21, 0 gcells
model arcs against flat timing             within 2.5 ps           shift SS 17.3 ps (listed)
=========================================  ======================  ======================

The figures are sign-off's of R39 unless the row names a project check. 1.4's minimum period at
SS by sign-off is the period less its worst setup slack, and so is 2.0's. Every project check of
1.4 passed in R39. Those of 2.0 passed in a second round after the sign-off (the scan shift
check on the renamed AND2 among them), and its IR checks ran after its sign-off. Of 3.2's, the
views check failed on ``cmd_valid``'s shift-mode hold (listed as ``views_shift_model_r32``) and
the congestion check on the band (``congestion_band``); the workload power check could not run
without 3.1's sign-off and ran in R40. The worst setup path of each class on 1.4's final database
is in ``r29_guard_worst_paths.txt``.

Release run
-----------

R40 ran ``SIGNOFF_FLAGS=--release make signoff`` from a fresh clone of ``78c7c4b`` with an empty
build folder and 4 threads, beside the development sign-offs of R39 and CI, so it took longer
than R38 (204.7 minutes). It built 1.0 to 3.2; the final DEFs of 1.0 to 1.3, 3.0 and 3.1 are
byte for byte as released, and those of 1.4 (sha256 ``b910bbf0``), 2.0 (``c51b0573``) and 3.2
(``f90fd893``) equal R39's. Sign-off:

::

    SIGNOFF PASS dpc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS dpc_cluster_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpc_cluster_r12: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpc_cluster_r13: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF FAIL dpc_cluster_r14 (not signed off): 29 passed; failed: record
    SIGNOFF FAIL dpc_cluster_1g2 (not signed off): 26 passed; failed: gatesim, size, equiv, record
    SIGNOFF PASS dpc_cluster_dense: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS dpc_cluster_r31: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS dpc_cluster_r32: 30 passed; not applicable: lock, antenna, rebuilt, levels

The sign-off of 1.4 failed its record check, because ``78c7c4b`` had no row of
``dpc_cluster_r14`` in ``runs/signoff.csv`` (R39's rows were committed after it),
while 3.2's record check passed on the rows of R37.
That of 2.0 could not run its size, equivalence and gate-level checks: the layout of 2.0 no
longer asks for the copy's synthesis of the mended RTL, and ``make signoff`` started the sign-off
before ``g20_equiv`` had built it. ``make signoff`` now builds it first (commit ``6b43757``).

R41 ran the sign-off command with ``--release`` for ``dpc_cluster_r14`` and ``dpc_cluster_1g2``
again from a fresh clone of ``6b43757`` on R40's build folder. The commits after ``78c7c4b``
change none of the sources of either release: they add R39's records (``runs/signoff.csv``
among them), ``signoff/pending`` and the picture of 1.4, and ``make signoff``'s order for 2.0.
The copy's synthesis of 2.0, which ``g20_equiv`` built during R40, equals R39's:

::

    SIGNOFF PASS dpc_cluster_r14: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS dpc_cluster_1g2: 30 passed; not applicable: lock, antenna, rebuilt, levels

The first sign-off of 1.4 in R41 was killed by the kernel for memory, beside 2.0's, 3.2's
(stopped, since R40 had passed 3.2) and R40's last; it ran again alone with ``-j 8``, where R40
gave the command 4.

Of R40's project-check steps 193 passed and 6 failed: the sign-off commands of 1.4 and 2.0 (above), the
views check of 3.1 and of 3.2, the band's congestion and the workload power of 3.2, each of the
last four listed in ``signoff/pending``. The IR steps of 1.4 and 2.0 read R40's sign-off power
tables, whose power and IR checks passed there.
