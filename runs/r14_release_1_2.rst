R20: release 1.2 from a fresh clone
===================================

Commit ``7e22066`` was cloned into an empty folder with an empty build folder, and
``SIGNOFF_FLAGS=--release make signoff`` was run there on four threads, beside a run of the
landing checks on another clone. It rebuilt release 1.0 from the RTL to the GDS and its views,
then the 1.1 ECO on that database and the 1.2 spare cells on the 1.1 database, ran the sign-off
command with the release bars on ``signoff/dpc_cluster.toml``, ``signoff/dpc_cluster_eco.toml``
and ``signoff/dpc_cluster_r12.toml``, and every project check on each release. The whole run took
6,573 s (110 minutes): 1,838 s, 1,612 s and 1,621 s in the three sign-offs, 128 s for the 1.2
copy, stages and views, and the rest in the 1.0 flow, the ECO and the checks.

All three sign-offs ended in SIGNOFF PASS with nothing open::

    SIGNOFF PASS dpc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dpc_cluster_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 222 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dpc_cluster_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults

All 46 project-check steps passed. Those on 1.2::

    spare_distance: 40 clusters (40 complete), 640 spare cells, 52237 logic cells, worst distance
        20.26 um (g_lane[2].u_lane/u_mul_array/_2707_ to c29), limit 25 um, worst extent 6.56 um (c23), limit 8 um
    equiv: .../release12/final/dpc_cluster.v against the RTL: equivalent
    ir_virus: VDD 1.97%, VSS 1.84%, clock cells VDD 1.38%, VSS 1.21% (1.25 x 62.72 mW)
    VDD: bound 13.33 to 17.05 mV (1.90 to 2.44%); VSS: bound 12.12 to 14.81 mV (1.73 to 2.12%)
    SS with drop: skew 26.2 ps, setup 14.4 ps, hold 16.4 ps
    FF with drop: skew 18.7 ps, setup 171.6 ps, hold 8.8 ps
    skew_ps 23.1 (SS), 18.4 (FF); port_spread_ps 6.2 (SS), 7.5 (FF)
    clock_drop_pct 1.131
    slvt_pct 11.34
    scan shift: pass, 8 chains, 80 spare scan flops apart
    FAIL the chains hold 6959 flops and the netlist 7039   (scan-spares-bad, as it must)

``make ir-skew`` gave the same skew with the 1.25x drop on all three releases, 26.2 ps at SS and
18.7 ps at FF against 23.1 and 18.4 ps without it.

The final DEFs and netlists of 1.0, 1.1 and 1.2 are byte for byte those of the development
builds (runs R15 and R19), by their SHA-256 sums::

    dcc1dfad...c0b  final/dpc_cluster.def              (1.0)
    26217c73...5a9  release11/final/dpc_cluster.def    (1.1)
    afa5247e...18d  release12/final/dpc_cluster.def    (1.2)

Sign-off's figures of 1.2 equal those of R19: setup +12.8 / +118.1 / +173.1 ps at SS / TT / FF,
hold +25.1 / +16.2 / +9.4 ps, shift +3,562.6 / +9.4 ps, 62.72 mW of workload power, 1.47% of IR
drop, 640 cells added, none moved, removed or resized, and 302 nets rerouted.

The landing checks (``.ci/run``) on a clean clone of the commit after the integration notes
passed 15 of 15 steps in 594 s, beside this run.
