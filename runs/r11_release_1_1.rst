R15: release 1.1 from a fresh clone
===================================

Commit ``230a4c6`` was cloned into an empty folder with an empty build folder, and
``SIGNOFF_FLAGS=--release make signoff`` was run there on four threads, beside a run of the
landing checks on another clone. It rebuilt release 1.0 from the RTL to the GDS and its views,
ran the sign-off command on ``signoff/dpc_cluster.toml`` with the release bars and every project
check, then made the patched copy and its synthesis, the ECO stages, the GDS and views of release
1.1, the sign-off command on ``signoff/dpc_cluster_eco.toml`` with the release bars and the same
checks on the ECO. The whole run took 4,903 s (82 minutes): 1,908 s and 1,772 s in the two
sign-offs, 186 s for the ECO's copy, synthesis, stages and views, and the rest in the 1.0 flow
and the checks. Both final DEFs are byte for byte those of the builds of runs R10 and R14.

Both sign-offs ended in SIGNOFF PASS with nothing open::

    SIGNOFF PASS dpc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       5 of 5 items passed, 184 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dpc_cluster_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

All 27 project-check steps passed. Those on the ECO::

    equiv: .../release11/final/dpc_cluster.v against the RTL: equivalent
    ir_virus: power 78.39 mW (1.25 x 62.71), VDD 1.97% worst at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro, VSS 1.84% worst at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro, clock cells VDD 1.38% at clkbuf_0_g_element_bank_4__u_bank_port__001_, VSS 1.21% at clkbuf_0_g_element_bank_7__u_bank_port__001_
    VDD: bound 13.33 to 17.05 mV (1.90 to 2.44%), the top at g_element_bank[6].u_bank_port/g_macro.u_sram/u_macro
    VSS: bound 12.12 to 14.81 mV (1.73 to 2.12%), the top at g_element_bank[4].u_bank_port/g_macro.u_sram/u_macro
    check_views_lef: build/release11/views/dpc_cluster.lef meets the outline, pin and keep-out plan
    skew_ps 23.1 (SS), 18.4 (FF); port_spread_ps 6.2 (SS), 7.5 (FF)
    clock_drop_pct 1.131
    slvt_pct 11.48
    scan shift: pass, 8 chains
    latency: operand path 3 cycles (limit 4), accumulate loop 1 cycle over 12288 beats, 16896 reads measured
    xcheck: pass, 64 core_clk and 12 reg_clk cycles after reset with every control output known
    PASS busy wrap proof on rtl/dpc_regs.sv
    27 passed, 0 failed

The landing checks (``.ci/run``) on a clean clone of the same commit passed 12 of 12 steps in
518 s, the bench, mutants and coverage of the patched copy among them.

==========================================  ===============================  ===============================
figure                                      release 1.0                      release 1.1
==========================================  ===============================  ===============================
setup slack, function, SS / TT / FF         +11.3 / +118.6 / +174.5 ps       +11.8 / +118.5 / +173.1 ps
hold slack, function, SS / TT / FF          +23.4 / +16.6 / +9.4 ps          +24.2 / +16.6 / +9.4 ps
setup and hold slack, shift, SS / FF        +3,580.5 / +9.4 ps               +3,562.7 / +9.4 ps
workload power (macros)                     62.6 mW (32.1 mW)                62.7 mW (32.1 mW)
IR drop, workload power                     1.47% (10.3 mV)                  1.47% (10.3 mV)
IR drop, 1.25 times, VDD / VSS              1.97% / 1.84%                    1.97% / 1.84%
placed standard cells, area                 52,010, 7,318 um2                52,237, 7,347 um2
mutants caught, all / control               29 of 30, 20 of 20               29 of 30, 20 of 20
coverage, lines / branches                  100% / 100%                      100% / 100%
==========================================  ===============================  ===============================
