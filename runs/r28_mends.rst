R37, R38: the starvation guard of 3.2 and 2.0, and the stream gates of 2.0 at a core reset
==========================================================================================

Two faults of the signed-off RTL were mended in the two releases that are still laid out from
their RTL: 3.2, the dense chip's netlist, and 2.0, the 1.2 GHz part's. R37 laid both out again
from the mended RTL in the development folder (4 threads, pins from the 1.3 layout) and signed
them off with ``--record``: SIGNOFF PASS for ``dpc_cluster_1g2`` and ``dpc_cluster_r32``, 30
passed each, and for ``dpc_cluster_r31`` beside them. R38 is the release run from a fresh clone.

The drain's guard
-----------------

Case: a FILL in pair mode on element banks 0 and 1 (128 beats, the partner offering a beat in
every cycle), a DRAIN in single mode on bank 1, then sixty one-block DOTs that read banks 2 to 6
and write bank 7. Fill writes rank above drain reads, so the DRAIN gets no read of bank 1 while
the FILL writes. The drain engine counted every cycle in which its beat got no bank, and after 16
of them ``drain_starved`` held the next DOT at issue, which frees no bank that the FILL holds.
In the bench's case the first four DOTs answered 29, 33, 37 and 41 cycles after the FILL's
transfer and the next one 156 cycles after it, behind the FILL's response (135) and the DRAIN's
(153).

The drain now takes a mask of the banks that an operand read or a result write takes in the
cycle, and counts only a cycle in which its beat gets no bank and the mask holds a bank that the
beat asks for. A cycle lost to the FILL neither counts nor restarts the count. The fill engine's
count needed no change, since only operand reads and result writes rank above a fill write.

The hazards run now ends with that case and fails when two DOT responses are more than 8 cycles
apart (one-block DOTs answer 4 cycles apart; the FILL's and the DRAIN's responses may each push
one back a cycle on the response port):

=============================  =====================================  ===========================
RTL                            DOT responses after the FILL transfer  longest gap
=============================  =====================================  ===========================
3.2 and 2.0 before the mend    cycles 29 to 376                       115 cycles (41 to 156), fail
3.2 and 2.0 after the mend     cycles 29 to 265                       4 cycles
=============================  =====================================  ===========================

The same results came from the simulator and from Verilator. The unmended drain is planted as a
fault in both sign-off configurations (``tests/faults/r32_guard_counts_fill.patch``,
``grade_guard_counts_fill.patch``), and sign-off's fault check saw the hazards run fail on it.

A variant that formed the guard's test at the top level, beside the bank ports, so that one wire
reaches the drain, was laid out once for the band's congestion (below) and not kept.

The stream gates of 2.0
-----------------------

In 2.0 the gates of ``fill_tready`` and ``drain_tvalid`` take their reset from a second
synchronizer of ``core_rst_n`` beside the stream ports. When its first stage takes the falling
pin an edge after the core synchronizer's, the gates stay open in the first cycle of the core's
reset, with ``cmd_ready`` already 0. The core's reset is now the AND of the core synchronizer's
reset and the stream synchronizer's second stage, so the engines enter reset only with the gates
closed, and they still leave it no later than the gates open.

The first mend tried fed the core synchronizer's first stage into the second stage of the
stream synchronizer. On a placed trial, sign-off's crossings check refused it:

::

    fail reset/core_rst_n: core_rst_n to u_core_reset.stage[0]: stage 1 of 2 (u_core_reset.stage[0])
    must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.stage[1],
    u_stream_reset.stage[1]

The AND keeps both chains pure and passed the same check. The core_reset run now ends with two
core resets at the stream gates, one five beats into a FILL and one with a DRAIN beat waiting,
and judges the gates against the start of the reset that ``cmd_ready`` shows. In ``make
sim-checkers`` a bound module holds the stream synchronizer's first stage at its old value over
the edge at which the core synchronizer takes the pin:

==========================  ===================================================================
RTL                         core_reset run with the checkers
==========================  ===================================================================
2.0 before the mend         fail: ``stream gate open in the core reset, fill_tready 1
                            drain_tvalid 0 in the cycle from edge k + 1, cmd_ready 0 from edge
                            k + 1`` and the same for ``drain_tvalid``
2.0 after the mend          pass, ``cmd_ready 0 from edge k + 2`` at both resets
==========================  ===================================================================

Without the hold both synchronizers take the pin at the same edge, so the run passes either way
in sign-off's bench. The unmended reset is planted as a fault judged on the checkers' run
(``tests/faults/grade_stream_gates_late.patch``).

Sign-off's mutant draw on the mended 2.0 in R37 left a new survivor, the test-mode term of the
stream synchronizer's output stuck at 0 (28 of 30 caught, at least 85% asked). Nothing in the
bench had set ``test_mode``. The core_reset run now also resets the block once in test mode,
where the pin must close the ports at once and the release must pass the synchronizer. It fails
on that mutant and on the same term taken out of ``dpc_reset_sync``, in both simulators
(``test mode: port open 10 ps after core_rst_n fell, cmd_ready 1 ...``), and passes on the RTL.
Sign-off's bench, coverage, mutant, gate-level and fault checks of 2.0 passed again with it in the
development folder: 29 of 30 mutants caught, the survivors being the lane valid and
``update_step`` mutants of the README, and every run passing on both netlists.

Layout
------

The mended 2.0 placed the spare cluster ``cover_3`` between two macro halos closer than twice
the margin, and its spare plan moved it from one halo into the other until it stopped. The 2.0
plan now moves such a cluster to the nearest clear point and covers any cell that the move leaves
out of reach, as the dense tile's plan does (``grade/07_spares.patch``).

The band over the keep-out in 3.2, the rows between the keep-out (no M1 to M7) and the macro
row, held 17 gcells over capacity after the global router's repair against the bar of 13. The
hot gcells hold the drain buffer's registers and their gated clock nets. Three layouts of the
mended RTL and one of the old RTL, each with the flow of 3.2 unless noted:

======================================================  ====  ==============  ======================
layout                                                  band  bank 2/3 mouth  setup SS
======================================================  ====  ==============  ======================
3.2 RTL before the mend, rebuilt (as R35)               11    0               as R35
mended RTL (kept, R37)                                  17    0               +12.0 ps
guard's test at the top level, one wire to the drain    30    4               -4.1 ps (global route)
mended RTL, those rows at a quarter density in cells    19    2               not read
======================================================  ====  ==============  ======================

The band's count moves with each placement, and neither change lowered it. Detailed routing of
the kept layout ends with no violation and the global route with no overflow. The miss stands in
``signoff/pending`` as ``congestion_band``.

Figures
-------

The figures are sign-off's of R37 unless the row names a project check. The 3.2 IR figures are at
the gated load (617 nets behind the 293 gates at ``core_clk``'s rate, 10.5 mW above the plain
power run, the macros at their figures, times 1.25).

=========================================  ======================  ======================
figure                                     3.2 (R35 before)        3.2 (R37)
=========================================  ======================  ======================
setup, function, SS / TT / FF              +12.9 / +111.5 /        +12.0 / +117.6 /
                                           +160.8 ps               +166.5 ps
hold, function, SS / TT / FF               +26.4 / +17.6 /         +30.7 / +18.3 /
                                           +10.0 ps                +10.7 ps
shift, setup SS / hold FF                  +3,523 / +10.0 ps       +3,574 / +10.7 ps
minimum period, SS function model          896.7 ps                888.5 ps
workload power, total / macros             60.65 / 34.12 mW        60.79 / 34.24 mW
  standard cells (bar: 85% of 3.1)         26.53 mW (0.876)        26.55 mW (0.876)
idle run, standard cells (bar: 2/3)        4.28 mW (0.499)         4.22 mW (0.493)
clock gates, registers behind them         264, 5,517              293, 5,517
gate enables, setup SS / hold FF, tree     +9.6 / +42.6 ps         +29.0 / +54.5 ps
gate enables, setup SS / hold FF, final    +17.3 / +45.9 ps        +36.7 / +55.1 ps
IR at 1.25x, VDD / VSS                     1.59 / 1.21%            1.60 / 1.21%
macro bound's top, VDD / VSS               2.13 / 1.69%            2.14 / 1.70%
clock cells, VDD / VSS                     1.07 / 1.18%            1.11 / 1.21%
share left to the chip c, VDD / VSS        0.87 / 0.82 point       0.86 / 0.79 point
skew, SS / FF                              23.4 / 20.1 ps          36.9 / 26.2 ps
skew with the 1.25x drop, SS / FF          23.9 / 20.1 ps          38.4 / 26.9 ps
port-register spread, SS / FF              8.8 / 10.1 ps           14.3 / 14.5 ps
SLVT cells                                 9.43%                   10.70%
placed cells, spares                       51,366, 592             50,849, 576
band over the keep-out, bank 2/3 mouth     11, 0 gcells            17, 0 gcells
model arcs against flat timing             within 1.6 ps           within 2.5 ps
=========================================  ======================  ======================

=========================================  ======================  ======================
figure                                     2.0 (R24, R25 before)   2.0 (R37)
=========================================  ======================  ======================
setup, function, SS / TT / FF              +19.0 / +103.8 /        +15.4 / +109.4 /
                                           +148.0 ps               +149.3 ps
hold, function, SS / TT / FF               +26.9 / +18.7 /         +18.7 / +13.5 /
                                           +7.8 ps                 +6.7 ps
shift, setup SS / hold FF                  +3,551 / +7.8 ps        +3,540 / +6.7 ps
minimum period at SS, model / sign-off     818.3 / 814.0 ps        816.0 / 817.6 ps
workload power, total / macros             71.0 / 36.9 mW          71.0 / 37.0 mW
IR at 1.25x, VDD / VSS                     2.27 / 1.99%            2.27 / 1.99%
  bounded from the macro pins              2.08-2.87%, 1.87-2.43%  2.08-2.88%, 1.87-2.43%
  at clock buffers and gates               1.62 / 1.48%            1.55 / 1.44%
clock-cell drop, sign-off's IR             1.31 / 1.27%            1.26 / 1.23%
skew, SS / FF                              27.4 / 20.5 ps          31.0 / 19.7 ps
  with the 1.25x drop (estimate)           32.2 / 20.5 ps          36.1 / 19.7 ps
port-register spread, SS / FF              9.7 / 6.2 ps            12.6 / 6.6 ps
SLVT cells, spares counted                 12.90%                  13.39%
placed cells, cell area                    53,376, 7,503.8 um2     53,460, 7,529.6 um2
spares, logic cell to a cluster            820, 20.28 um           840 (168 SLVT), 20.96 um
model arcs against flat timing             within 1.75 ps          within 3.3 ps
=========================================  ======================  ======================

The worst setup path of each class on the final databases is in ``r28_power_worst_paths.txt``
(3.2) and ``r28_grade_worst_paths.txt`` (2.0), and the paths of review findings GR-1 and GR-3 by
stage in ``r28_grade_review_paths.txt``.

Every other project check of 2.0 and 3.2 passed in R37 (59 steps passed and the two listed
failed: ``d32_congestion`` and ``d32_power_workload``). The skew and port spread of 3.2 grew
with the new tree (limits 80 ps and 30 ps), and so did its drop-to-skew figures, which still
leave setup +10.9 ps at SS and hold +10.1 ps at FF.

Not run in R37: the checks of the other releases and those that compare releases (the share
table of every release, the IR map refusal), which R38 ran; the leakage of 2.0 at SS.

Release run
-----------

R38 ran ``SIGNOFF_FLAGS=--release make signoff`` from a fresh clone of ``f9fb7cb`` with an empty
build folder and 4 threads, in 138.2 minutes:

::

    SIGNOFF PASS dpc_cluster_1g2: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS dpc_cluster_r32: 30 passed; not applicable: lock, antenna, rebuilt, levels
    signoff: failed: d31_views d32_congestion d32_power_workload
    177 passed, 3 failed

The other six configurations also gave SIGNOFF PASS. The three failed steps are the listed items
of ``signoff/pending``: the 3.1 shift model's ``rsp_ready`` arc, and 3.2's band congestion (17)
and workload power (0.8761 of 3.1). The final DEFs of 1.0 (``dcc1dfad``), 1.1 (``26217c73``),
1.2 (``afa5247e``), 1.3 (``52f0522c``), 3.0 (``e04176f6``) and 3.1 (``b1eeb083``) are byte for
byte as released, and those of 2.0 (``9a62949d``) and 3.2 (``8420848e``) are R37's, so R37's
figures hold. The share of the drop left to the chip, from every release's IR run
(``make ir-share-releases``), is 0.12 and 0.56 point for 2.0 and 0.86 and 0.79 point for 3.2.
R38 drew the IR maps of 3.2 in ``doc/``. CI passed on a clean clone of ``f9fb7cb`` beside it (36
passed).
