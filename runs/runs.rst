Runs
====

One line for each run that decided something. Slack is at SS with 5% OCV unless the line says
otherwise. Hold is the worst at SS or FF in either mode. Overflow counts global-route edges over
the full capacity. Area is the standard-cell area. Each record beside this table gives the
failing paths or report lines, the diagnosis and the fix.

===  =======================  =============  ==========  ========  ============  ========  ===  ==========
Run  Record                   Stage reached  WNS (ps)    TNS (ns)  Hold (ps)     Overflow  DRC  Area (um2)
===  =======================  =============  ==========  ========  ============  ========  ===  ==========
R01  r01_trial_synthesis.rst  synthesis      -42 (est.)  -51.4     n/a           n/a       n/a  12,475
R02  r02_trial_placement.rst  placement      -67         -10.1     -9.3          0         n/a  7,003
R03  r03_first_route.rst      GDS            +9.7        0         +8.6          0         0    7,784
R04  r04_first_signoff.rst    sign-off       +7.1        0         -127 (shift)  0         0    7,784
R05  r05_second_route.rst     GDS            +11.3       0         +9.9          0         0    7,336
R06  r05_second_route.rst     GDS            +22.6       0         +8.6          0         0    7,336
R07  r05_second_route.rst     GDS            +14.8       0         +9.5          0         0    7,318
R08  r06_full_signoff.rst     sign-off       +11.3       0         +9.4          0         0    7,318
R09  r07_ir_hot_spots.rst     routed         +9.9        0         +10.7         0         0    7,339
R10  r08_release.rst          sign-off       +11.3       0         +9.4          0         0    7,318
R11  r09_power_virus.rst      IR on R10      +11.3       0         +9.4          0         0    7,318
R12  r10_release_1_1_eco.rst  ECO routed     -388        not read  +9.3          n/a       0    not read
R13  r10_release_1_1_eco.rst  sign-off       +12.4       0         +9.4          n/a       0    7,347
R14  r10_release_1_1_eco.rst  sign-off       +11.8       0         +9.4          n/a       0    7,347
R15  r11_release_1_1.rst      sign-off       +11.8       0         +9.4          n/a       0    7,347
R16  r12_ir_vdd.rst           IR on 1.0      +11.3       0         +9.4          0         0    7,318
R17  r13_spares.rst           sign-off       +12.5       0         +9.4          n/a       0    7,448
R18  r13_spares.rst           sign-off       +12.5       0         +9.4          n/a       0    7,448
R19  r13_spares.rst           sign-off       +12.8       0         +9.4          n/a       0    7,445
R20  r14_release_1_2.rst      sign-off       +12.8       0         +9.4          n/a       0    7,445
R21  r15_busy_clear.rst       sign-off       +12.4       0         +9.4          n/a       0    7,445
R22  r16_release_1_3.rst      sign-off       +12.4       0         +9.4          n/a       0    7,445
R23  r17_grade_trial.rst      tree           -42.7       -3.84     +1.3          n/a       n/a  not read
R24  r18_grade.rst            sign-off       +19.0       0         +7.8          0         0    7,504
R25  r19_release_2_0.rst      sign-off       +19.0       0         +7.8          0         0    7,504
R26  r20_dense_trial.rst      routed         -39.2       -0.36     +6.1          0         0    7,126
R27  r21_dense.rst            sign-off       +24.8       0         +0.4          0         0    7,419
R28  r21_dense.rst            sign-off       +24.8       0         +0.4          0         0    7,419
R29  r22_margins_trial.rst    IR on 3.0      +24.8       0         +0.4          0         0    7,419
R30  r22_margins_trial.rst    routed         -39.2       -0.36     +6.6          0         0    7,126
R31  r23_margins.rst          sign-off       +14.7       0         +10.6         0         0    7,441
R32  r23_margins.rst          sign-off       +14.7       0         +10.6         0         0    7,441
R33  r24_power_breakdown.rst  power on 3.1   +14.7       0         +10.6         0         0    7,441
R34  r26_power_trial.rst      routed         +9.6        0         +9.9          0         0    7,332
R35  r27_power.rst            sign-off       +12.9       0         +10.0         0         0    7,312
R36  r27_power.rst            sign-off       +12.9       0         +10.0         0         0    7,312
R37  r28_mends.rst            sign-off       +12.0       0         +10.7         0         0    7,286
R38  r28_mends.rst            sign-off       +12.0       0         +10.7         0         0    7,286
R39  r29_guard_hold.rst       sign-off       +11.7       0         +8.8          0         0    7,544
R40  r29_guard_hold.rst       sign-off       +11.7       0         +8.8          0         0    7,544
R41  r29_guard_hold.rst       sign-off       +11.7       0         +8.8          0         0    7,544
===  =======================  =============  ==========  ========  ============  ========  ===  ==========

R01 gives the synthesis tool's own estimate of the layout with ideal clocks. R03 and R04 rest on
the netlist of R01 and the constraints of that time. R05 to R08 rest on the RTL after the
fixes of R04. The placed WNS of R06 and R07 is -168 and -60 ps (R05 record); the table gives
the routed figures of the runs that reached GDS. R09 is a variant of R07 with the core M5
straps at the 5.4 um pitch of the trial placement, built again on the frozen netlist for the IR
hot-spot record. R10 is release 1.0, built from a fresh clone. R11 is the 1.25x IR run of the
power virus on the layout and sign-off of R10, with each macro held to its figure, so its other
figures are those of R10.
R12 to R14 are the release 1.1 ECO on the database of R10; its incremental global route
reports no overflow of its own. R12 is the flow's timing of the first routed ECO, whose TNS was
not read. R13 failed sign-off on parasitics and on the reset ports; R14 passed every check but
the record of its figures, which it had no row for yet. R12 gives no area, which was not read. R15 is release 1.1 with release 1.0 beside it,
built from a fresh clone.
R16 is a study of the project's IR run against sign-off's on the 1.0 layout built again; its
timing is that of R10. R17 to R19 are release 1.2, the spare cells on the database of R15, whose
incremental global route reports no overflow of its own. R17 failed sign-off on the frozen check
and the record; R18, on the layout of R17, lost the synthesized netlist that sign-off compares
and failed on it. R19 is the layout with one cluster fewer. R20 is release 1.2 with releases
1.0 and 1.1 beside it, built from a fresh clone.
R21 is release 1.3, the metal-only change on the spares of R20's layout built again; it has no
global route of the whole block, and its first sign-off failed only on the frozen check, which
held M1, where the new vias draw their pads. R22 is release 1.3
with releases 1.0, 1.1 and 1.2 beside it, built from a fresh clone.
R23 is the 1.3 RTL synthesized and laid out with the 1.2 GHz grade's constraints, read by path
class after placement and after the tree; its global route missed by 68.1 ps and detailed
routing was not started. R24 is release 2.0, the grade's frozen RTL laid out by the grade's flow
in the development folder and signed off there, not from a fresh clone. R25 is release 2.0 with releases
1.0 to 1.3 beside it, built from a fresh clone; its 2.0 layout is that of R24 byte for byte.
R26 is the dense tile's trial, four placements of the 1.3 RTL with revision 5 on the dense
floorplan taken to detailed routing; its row gives the kept placement, with the placed WNS and
TNS and the routed hold at FF, and the placed cell area. R27 is release 3.0, the kept layout built
and signed off in the development folder; its WNS and hold are sign-off's worst. R28 is release
3.0 with releases 1.0 to 2.0 beside it, built from a fresh clone.
R29 is the drop breakdown of release 3.0 and the screening of candidate grids on its layout, with
its cells and sign-off power, so its timing is that of R28. R30 is the placement trial of five
grids on the 3.0 floorplan; its row gives the kept grid, with the placed WNS and TNS, the routed
hold at FF and the placed cell area of 3.0's trial. R31 is release 3.1 built and signed off in the
development folder; its WNS and hold are sign-off's worst. R32 is release 3.1 with releases 1.0
to 3.0 beside it, built from a fresh clone. R33 split 3.1's sign-off power by group, unit and
register group, ran the idle simulation and validated the workload estimate on 3.1's layouts
(``r24_power_breakdown.rst``, ``r25_power_estimate.rst``); its row repeats 3.1's figures. R34 is
the gating trial; its row gives the kept setting routed. R35 is release 3.2 built and signed off
in the development folder. R36 is release 3.2 with releases 1.0 to 3.1 beside it, built from a
fresh clone. R37 is releases 3.2 and 2.0 laid out again from their mended RTL and signed
off in the development folder, with three layouts for the band's congestion; its row gives 3.2,
and 2.0 reached setup +15.4 ps at SS and hold +6.7 ps at FF on 7,530 um2. R38 is R37's releases
with 1.0 to 3.1 beside them, built from a fresh clone. R39 is release 1.4 laid out and signed
off in the development folder, with 2.0 and 3.2 laid out again for the guard's hold and signed
off beside it; its row gives 1.4, and 2.0 reached setup +2.4 ps at SS and hold +10.3 ps at FF
on 7,551 um2, and 3.2 +25.7 ps and +9.7 ps on 7,324 um2. R40 is R39's releases with 1.0 to 3.1
beside them, built from a fresh clone; it signed off 3.2 and failed 1.4 and 2.0 on a missing
record row and a reference netlist built too late. R41 is the sign-off of 1.4 and 2.0 again, from
a fresh clone of the mended commit on R40's layouts.
