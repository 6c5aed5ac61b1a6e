R22: release 1.3 from a fresh clone
===================================

Commit ``89a68d5`` was cloned into an empty folder with an empty build folder, and
``SIGNOFF_FLAGS=--release make signoff`` was run there on four threads, beside a run of the
landing checks on another clone. It rebuilt release 1.0 from the RTL to the GDS and its views,
the 1.1 ECO on that database, the 1.2 spares on the 1.1 database and the 1.3 change on the 1.2
database, ran the sign-off command with the release bars on each of the four configurations,
and every project check on each release. The whole run took 8,112 s (135 minutes): 1,716 s,
1,522 s, 1,527 s and 1,591 s in the four sign-offs, 134 s for the 1.3 copy, its synthesis,
stages and views, and the rest in the earlier flows and the checks.

All four sign-offs ended in SIGNOFF PASS with nothing open::

    SIGNOFF PASS dpc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dpc_cluster_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpc_cluster_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpc_cluster_r13: 31 passed; not applicable: antenna, rebuilt, levels

From the 1.3 sign-off::

    PASS  frozen       22 of 22 items passed, 168 s
    PASS  gatesim      24 of 24 items passed, 1345 s
    PASS  drc          3 of 3 items passed, 1406 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 98 s
    PASS  record       20 of 20 items passed, 0 s

It counted no cell added, removed, resized or moved and 10 nets rerouted (goal 20 at most).
Both planted wrong fixes failed the bench. Mutants: 29 of 30 and 20 of 20 in control logic,
with the known lane valid survivor.

All 63 project-check steps passed (``63 passed, 0 failed``), 17 of them on 1.3: the masks check
(wiring changed on M1, V1, M2, V2 and M3 only, with the components, special nets and pins of 1.2)
and its refusal, the equivalence proof of the 1.3 netlist, the spare distance over the 638
spares that remain and its refusal, the 1.25x IR run, its macro bound and the drop-to-skew
estimate, the views and their checks, skew and port spread, the clock-cell drop, SLVT, scan
shift through all eight chains with the spares counted apart, the white-box checkers, the
four-state reset run and the wrap proof on the 1.3 RTL.

The four final DEFs are byte for byte those of the development builds (sha256 ``dcc1dfad``,
``26217c73``, ``afa5247e`` and ``52f0522c`` for 1.0, 1.1, 1.2 and 1.3), so 1.0, 1.1 and 1.2 came
out as released.

==================================  =============================  =============================
figure                              release 1.2 (R20)              release 1.3 (R22)
==================================  =============================  =============================
setup, function, SS / TT / FF       +12.8 / +118.1 / +173.1 ps     +12.4 / +118.1 / +173.1 ps
hold, function, SS / TT / FF        +25.1 / +16.2 / +9.4 ps        +24.7 / +16.2 / +9.4 ps
setup, shift, SS                    +3,563 ps                      +3,562 ps
workload power                      62.72 mW                       62.72 mW
IR, sign-off                        1.47% (10.3 mV)                1.47% (10.3 mV)
IR at 1.25x, VDD / VSS              1.97% / 1.84%                  1.97% / 1.84%
clock cells at 1.25x, VDD / VSS     1.38% / 1.21%                  1.38% / 1.21%
skew with the drop, SS / FF         26.2 / 18.7 ps                 26.2 / 18.7 ps
SLVT                                11.34%                         11.34%
logic cell to a complete cluster    20.26 um                       21.89 um
==================================  =============================  =============================

Nothing failed in this run.
