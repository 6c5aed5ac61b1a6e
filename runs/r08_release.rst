R10: release 1.0 from a fresh clone
===================================

Commit ``5722bb9`` was cloned into an empty folder with an empty build folder, and
``SIGNOFF_FLAGS=--release make signoff`` was run there on four threads. It rebuilt synthesis,
every layout stage, the GDS and the hand-off views, ran the sign-off command with the release
bars, and then every project check. The whole run took 1,963 s (33 minutes): about 4 minutes to
the views, 23 minutes in the sign-off command and 5 minutes in the project's checks. The final
DEF is byte for byte that of an earlier build of the same scripts on this machine, and its
figures are those of run R07, so the committed files reproduce the layout exactly.

The sign-off command ended::

    PASS  mutants      2 of 2 items passed, 1332 s
            note: survivor 2 (all): rtl/dpc_lane.sv:166: bit 0 of a constant inverted in 'if (rst) begin', in the logic of g_lane[3].u_lane.product_valid
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 68 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dpc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's checks that followed, 12 steps in all, passed::

    ir_virus: power 78.27 mW (1.25 x 62.61), VDD 1.97% worst at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro, VSS 1.84% worst at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro, clock cells VDD 1.38% at clkbuf_0_g_element_bank_4__u_bank_port__001_, VSS 1.21% at clkbuf_0_g_element_bank_7__u_bank_port__001_
    check_views_lef: build/views/dpc_cluster.lef meets the outline, pin and keep-out plan
    skew_ps 23.1 (SS), 18.4 (FF); port_spread_ps 6.3 (SS), 7.5 (FF)
    clock_drop_pct 1.130
    slvt_pct 11.50
    scan shift: pass, 8 chains
    latency: operand path 3 cycles (limit 4), accumulate loop 1 cycle over 12288 beats, 16896 reads measured
    xcheck: pass, 64 core_clk and 12 reg_clk cycles after reset with every control output known
    12 passed, 0 failed

Each of the five SDCs read back alone with the worst slack of the flow's own constraints, each of
the five timing models held the flat timing within 5 ps, and each own check refused its bad
input (scan shift, reset run, the three view checks, and the IR run on a grid with the M5 straps
cut round the keep-out).

Main figures:

==========================================  ===============================
figure                                      value
==========================================  ===============================
setup slack, function, SS / TT / FF         +11.3 / +118.6 / +174.5 ps
hold slack, function, SS / TT / FF          +23.4 / +16.6 / +9.4 ps
setup and hold slack, shift, SS / FF        +3,580.5 / +9.4 ps
workload power (macros)                     62.6 mW (32.1 mW)
IR drop, workload power                     1.47% (10.3 mV)
IR drop, 1.25 times workload, VDD / VSS     1.97% / 1.84%
worst clock cell, 1.25 times, VDD / VSS     1.38% / 1.21%
placed standard cells, area                 52,010, 7,318 um2
mutants caught, all / control               29 of 30, 20 of 20
coverage, lines / branches                  100% / 100%
==========================================  ===============================

A second run of the sign-off command on the same build, with ``--record`` and the limits that
now hold the frozen outline, ended::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The file that it wrote is byte for byte the committed ``runs/signoff.csv``, which the release
run was held to, so the record stands as committed.

Not run here: the variant of R09 and the drop-to-skew estimate (``make ir-skew``), which judge
nothing, and ``make ir-maps``, whose pictures come from the same 1.25x voltages. Every figure
that involves the SRAM macros rests on their typical-only models and is an estimate.

The commits after ``5722bb9`` change documents, the help text and the tool notes, and let the
skew check, the drop-to-skew estimate and the two view checks share one procedure that reads a
corner's libraries. Those four were run again on the release build and gave the same figures and
refusals.
