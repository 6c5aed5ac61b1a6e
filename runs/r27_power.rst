R35, R36: release 3.2, power recovery with inferred clock gates
===============================================================

R35 built release 3.2 with the setting kept in trial R34 (``make d32-layout d32-views`` in the
development folder, 4 threads; the layout of commit ``84f59cd``, the views of ``1db57ab``) and
signed it off: SIGNOFF PASS for ``dpc_cluster_r32``, 30 passed, and its figures recorded in
``runs/signoff.csv``. The project checks of 3.2 were run on the same layout. All but one passed:
the standard cells' workload power is 0.876 of 3.1's against a bar of 0.85, and stands in
``signoff/pending`` as ``power_workload``.

What changed from 3.1
---------------------

- RTL revision 0x06: the result words of the result queue and the words of the response queue
  have no reset, so that synthesis can gate their writes (R34). The bench passes unchanged, the
  ID reads ``0xD9C0_0406``, and sign-off's mutant, coverage and fault checks passed on it.
- Synthesis infers 196 clock gates for 2,744 register bits, at least 8 and at most 16 bits a gate,
  with a 100 ps enable margin. The synchronizers, the register port's crossing flops, the register
  file, the two-rail checkers and the fill entry registers keep their clocks. Its constraints leave
  out the two reset ports' exceptions, which would keep every enable multiplexer.
- Placement puts every gate's test enable on ``scan_en``. The tree stage splits gate groups that
  span over 25 um (54 copies of gates), places each gate at its registers, sizes the late ones
  (x1 to x5) and builds the tree with a 20 ps skew bound.
- The shift-mode timing models hold the scan flops' own SE pins at 1, with ``scan_en`` still
  free. Without it the model timed the SI setup of ``u_seq/queue[126]``, whose D is now tied, on
  the library's worst arc, 7.7 ps (SS) and 6.4 ps (FF) below flat timing at ``scan_in[1]``.

Final figures against 3.1
-------------------------

Figures of 3.2 are those of R35, of 3.1 those of R31 and R32. Power is sign-off's at TT on the
bench's workload window. The IR figures of 3.2 are at the gated load (PR-1): a second power run
with the 574 nets behind the 264 gates at ``core_clk``'s rate, which adds 1.83 mW to the clock
cells and 3.16 mW to the registers' clock pins, the macros at their figures, times 1.25.

=========================================  ===================  ===================
figure                                     3.1                  3.2
=========================================  ===================  ===================
workload power, total                      64.65 mW             60.65 mW
  macros                                   34.35 mW             34.12 mW
  standard cells (bar: 85% of 3.1)         30.30 mW             26.53 mW (0.876)
  clock tree                               4.84 mW              4.37 mW
  registers (clock pins and data)          11.75 mW             8.54 mW
  combinational                            13.71 mW             13.62 mW
idle run, standard cells (bar: 2/3)        8.56 mW              4.28 mW (0.499)
clock gates, registers behind them         14, 2,740 (39%)      264, 5,517 (79%)
gate enables, setup SS / hold FF, tree     +116.2 / +147.1 ps   +9.6 / +42.6 ps
gate enables, setup SS / hold FF, final    +130.3 / +146.1 ps   +17.3 / +45.9 ps
setup, function, SS / TT / FF              +14.7 / +116.5 /     +12.9 / +111.5 /
                                           +164.5 ps            +160.8 ps
hold, function, SS / TT / FF               +31.2 / +19.3 /      +26.4 / +17.6 /
                                           +10.6 ps             +10.0 ps
shift, setup SS / hold FF                  +3,576 / +10.6 ps    +3,523 / +10.0 ps
minimum period, SS function model          887.8 ps             896.7 ps
drop-to-skew estimate, SS setup / FF hold  +14.7 / +9.2 ps      +8.0 / +9.5 ps
IR at 1.25x, VDD / VSS                     1.61 / 1.21%         1.59 / 1.21%
macro bound's top, VDD / VSS               2.15 / 1.69%         2.13 / 1.69%
clock cells, VDD / VSS                     1.04 / 1.17%         1.07 / 1.18%
share left to the chip c, VDD / VSS        0.85 / 0.83 point    0.87 / 0.82 point
skew, SS / FF                              38.0 / 23.4 ps       23.4 / 20.1 ps
port-register spread, SS / FF              17.9 / 9.6 ps        8.8 / 10.1 ps
SLVT cells                                 8.97%                9.43%
placed cells, cell area                    53,026, 7,441 um2    51,366, 7,312 um2
congestion, mouth / band; overflow         0 / 3; none          0 / 11; none
views, largest model difference            5.2 ps (listed)      1.6 ps
=========================================  ===================  ===================

The 3.1 gate figures are the 14 gates of the RTL, checked by ``make check-gating`` on 3.1's
databases after that check was written. The idle figures come from ``make power-idle`` on each
release's final netlist and parasitics, 1,100 ``core_clk`` cycles. The IR figures of 3.2 without
the raised nets are 1.57% and 1.21%, clock cells 1.04% and 1.18%.

By unit, in mW of sign-off's table (``make power-breakdown``)::

    unit                     3.1 clock  3.1 reg pins  3.2 clock  3.2 reg pins  3.1 total  3.2 total
    lanes                    0.007      3.586         0.011      3.562         15.897     15.789
    result queue             -          1.716         0.030      0.155          1.724      0.196
    sequencer                -          1.068         0.023      0.255          1.110      0.320
    address generators       -          0.052         0.005      0.025          0.087      0.074
    crossbar                 -          0.512         0.016      0.477          1.624      1.594
    fill                     -          0.394         0.005      0.375          1.142      1.132
    drain                    -          0.787         0.057      0.212          1.574      0.995
    register file            -          0.243         -          0.244          0.255      0.255
    command link, parity     -          0.269         0.006      0.020          0.426      0.272
    clock tree, top level    4.814      -             4.197      -              4.814      4.197

The result queue, the sequencer and the drain gave 2.9 mW. The lanes, whose data registers the
RTL already gates and whose datapath works through the whole window, and the crossbar, whose
operand words load nearly every cycle, gave almost nothing. The clock tree above the gates still
switches at every edge. The worst path of each class is in ``runs/r27_power_worst_paths.txt``:
the ports class is worst at +10.6 ps (``fill_tvalid`` to ``u_fill/entry[251]``), and a gate
enable ends the worst path of no class.

Views
-----

On 3.1 the SS shift model gives ``rsp_ready``'s falling hold 5.2 ps less than flat timing. Both
time the same path into ``u_cmd_rx/rsp_data[62]``. The 5.2 ps is the timer's credit for gate
inputs that switch together at ``u_cmd_rx/_0754_``: the model writer always takes it, and flat
timing takes it only with ``scan_en`` at 0, although ``scan_en`` is not in that gate's fan-in.
Three attempts were made on the writer, each run through the whole lib check on 3.1's views:

=====================================================  ==========================  ==========
attempt                                                shift SS, model / flat      result
=====================================================  ==========================  ==========
``scan_en`` held at 1 in the model session             95.168 / 100.371 ps         5.2 ps
netlist with ``scan_en`` and ``test_mode`` tied high   95.168 / 100.371 ps         5.2 ps
case analysis 1 on every SE pin                        95.168 / 100.371 ps         5.2 ps
=====================================================  ==========================  ==========

A fourth, on the design, put one BUFx2 ahead of that endpoint in a copy of the netlist. Timed
alone (not laid out), it brought model and flat to 116.938 and 116.934 ps and passed every arc.
3.1 stays as released, with the arc listed. 3.2 lays the command link out again; its ``rsp_ready``
arc lies within the bar, and with the shift models' SE change every arc of 3.2 lies within 1.6 ps.
The lib check's refusal of a model with ``cmd_valid`` shifted by 10 ps passes on 3.2 once its
pattern takes -9.999 ps as well as -10.0 ps.

Release run (R36)
-----------------

``SIGNOFF_FLAGS=--release make signoff`` ran from a fresh clone of ``1db57ab`` with an empty build
folder and 4 threads, in 7,457 s (124.3 minutes), with CI on another clean clone beside it for
23.6 minutes. It built 1.0 to 3.2 and gave SIGNOFF PASS for all eight configurations::

    SIGNOFF PASS dpc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS dpc_cluster_r31: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS dpc_cluster_r32: 30 passed; not applicable: lock, antenna, rebuilt, levels
    signoff: failed: d31_views d32_power_workload
    178 passed, 2 failed

The two failures are those listed in ``signoff/pending``::

    FAIL rsp_ready hold/fall: model 95.168 ps, flat 100.371 ps, -5.203 ps apart
    FAIL standard cells' workload power 26.532 mW, 0.8756 of the old release's 30.301 mW (bar 0.85 x = 25.756 mW)

The final DEFs of 1.0 (``dcc1dfad``), 1.1 (``26217c73``), 1.2 (``afa5247e``), 1.3 (``52f0522c``),
2.0 (``01fb95fb``), 3.0 (``e04176f6``) and 3.1 (``b1eeb083``) are byte for byte as released, and
3.2's (``a077c866``) is that of R35, so every figure of R35 holds. The idle check passed at 0.499
of 3.1, the gated IR share at 0.87 and 0.82 point, the drop-to-skew estimate at +8.0 ps (SS
setup) and +9.5 ps (FF hold). The maps ``doc/dense_power_ir_vdd.png`` and
``doc/dense_power_ir_vss.png`` are drawn from this run's IR run on the gated load.

Not run
-------

A tree built on the routed layers' wire model, downsizing of the data paths before routing, and
same-footprint threshold swaps after routing (leakage is 0.06 mW of the cells), so no leakage at
SS is recorded for them.
