R25: release 2.0 from a fresh clone
===================================

Commit ``b14c1ba`` was cloned into an empty folder with an empty build folder, and
``SIGNOFF_FLAGS=--release make signoff`` was run there on four threads, beside a run of the
landing checks on another clone. It rebuilt release 1.0 from the RTL to the GDS and its views,
the 1.1 ECO on that database, the 1.2 spares on the 1.1 database, the 1.3 change on the 1.2
database and release 2.0 from its own RTL in the 1.3 copy, ran the sign-off command with the
release bars on each of the five configurations, and every project check on each release. The
whole run took 9,085 s (151 minutes): 1,538 s, 1,310 s, 1,362 s, 1,369 s and 1,520 s in the five
sign-offs, 260 s for the 2.0 synthesis, layout stages and views, and the rest in the earlier
flows and the checks.

All five sign-offs ended in SIGNOFF PASS with nothing open::

    SIGNOFF PASS dpc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dpc_cluster_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpc_cluster_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpc_cluster_r13: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dpc_cluster_1g2: 31 passed; not applicable: antenna, rebuilt, levels

From the 2.0 sign-off::

    PASS  frozen       4 of 4 items passed, 122 s
    PASS  slack        36 of 36 items passed, 488 s
    PASS  power        4 of 4 items passed, 518 s
    PASS  gatesim      24 of 24 items passed, 1195 s
    PASS  drc          3 of 3 items passed, 1252 s
    PASS  mutants      2 of 2 items passed, 1380 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 134 s
    PASS  record       20 of 20 items passed, 0 s

The frozen check held the ports, pins, pin order and outline to the 1.3 final DEF. All five
planted faults (the lane's extra operand stage, the lane valid reset, the BIST compare stuck and
the two wrong busy clears) failed the bench on the grade's sources. Mutants: 29 of 30 and 19 of
20 in control logic. The two survivors are the known lane valid mutant and, new in this draw,
the reset value of ``update_step`` in lane 1's normalization set to 1. Read in the RTL, that
mutant updates the running sum once in the first cycle after a reset, from whatever the working
registers hold, and holds the lane's clock gate open for that cycle; the first block of the next DOT
takes zero in place of the running sum, so no port shows it. The locked bench was not changed.

All 83 project-check steps passed (``83 passed, 0 failed``), 20 of them on 2.0: the LEF
footprint and pins against 1.3 and their refusal of a moved pin, the equivalence proof of the
2.0 netlist, the pins of the placed DEF and their refusal, the spare distance (20.28 um, limit
25 um) and its refusal, the 1.25x IR run, its macro bound and the drop-to-skew estimate, the views
and their checks, skew and port spread, the clock-cell drop, SLVT, scan shift through all eight
chains with the spares counted apart, the white-box checkers, the four-state reset run and the
wrap proof on the 2.0 RTL.

The four final DEFs of 1.0 to 1.3 are byte for byte as released (sha256 ``dcc1dfad``,
``26217c73``, ``afa5247e`` and ``52f0522c``), and the 2.0 final DEF is that of the development
run R24 (``01fb95fb``), so the figures and reports read on R24's layout
(``runs/r18_grade.rst``, ``runs/r18_grade_worst_paths.txt``,
``runs/r18_grade_review_paths.txt``) hold for the release.

Final figures against 1.3
-------------------------

Sign-off's figures unless the line says otherwise; 1.3 from run R22, 2.0 from this run.

=====================================  =============================  =============================
figure                                 release 1.3 (R22)              release 2.0 (R25)
=====================================  =============================  =============================
period of ``core_clk``                 909 ps                         833 ps
setup, function, SS / TT / FF          +12.4 / +118.1 / +173.1 ps     +19.0 / +103.8 / +148.0 ps
hold, function, SS / TT / FF           +24.7 / +16.2 / +9.4 ps        +26.9 / +18.7 / +7.8 ps
setup, shift, SS / TT / FF             +3,562 / +3,703 / +3,781 ps    +3,551 / +3,688 / +3,762 ps
hold, shift, SS / TT / FF              +24.7 / +16.2 / +9.4 ps        +26.9 / +16.9 / +7.8 ps
minimum period at SS, model            899.9 ps                       818.3 ps
minimum period at SS, sign-off         896.6 ps                       814.0 ps
workload power, TT                     62.7 mW (32.1 in macros)       71.0 mW (36.9 in macros)
leakage of the cells, TT / SS          0.063 / 0.443 mW               0.078 / 0.531 mW
IR at 1.25x, VDD / VSS                 1.97% / 1.84%                  2.27% / 1.99%
  bounded from the macro pins          1.90-2.44%, 1.73-2.12%         2.08-2.87%, 1.87-2.43%
  at clock buffers and gates           1.38% / 1.21%                  1.62% / 1.48%
clock-cell drop, sign-off's IR         1.13% / 1.05%                  1.31% / 1.27%
core clock skew, SS / FF               23.1 / 18.4 ps                 27.4 / 20.5 ps
  with the 1.25x drop (estimate)       26.2 / 18.7 ps                 32.2 / 20.5 ps
port-register spread, SS / FF          6.2 / 7.5 ps                   9.7 / 6.2 ps
SLVT cells, spares counted             11.34%                         12.90%
placed cells, cell area                52,877, 7,445.3 um2            53,376, 7,503.8 um2
spares, logic cell to a cluster        638 left, 21.89 um             820 (164 SLVT), 20.28 um
=====================================  =============================  =============================

The model's minimum period is the one that the SS function model gives ``core_clk``, from the
flow's extraction; sign-off's is the period less its worst setup slack at SS, which holds while
every setup path takes a whole period. Leakage at TT is sign-off's figure less the macros'
1.289 mW, and at SS ``report_power`` on the final database (``runs/r17_grade_trial.rst``). The
IR figures are the project's 1.25x run (``make ir-virus``) with its macro bound; the clock-cell
drop line is ``make check-clock-drop`` on sign-off's own IR maps at the workload's power.

Nothing failed in this run. Not run: the trial's RTL steps 2 to 4, which were made in a
development folder (``runs/r17_grade_trial.rst``).
