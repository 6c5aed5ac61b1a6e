R24: release 2.0, the 1.2 GHz grade, laid out and signed off in development
===========================================================================

The grade's frozen RTL (run R23) was laid out by the grade's own flow in ``build/release20/src``
(``make g20-layout g20-views``, 4 threads): pins taken from the 1.3 final DEF and read back, 41
spare clusters placed before the clock tree, hold repaired with RVT buffers, and each data
port's buffer put back after every repair. The first layout of this state failed sign-off's
electrical check on ``fill_tdata[118]``, which the placement's setup repair had joined to an XOR
of the check tree with no buffer between; ``port_buffers`` in the grade's ``flow/platform.tcl``
now restores it, and the layout was built again. Sign-off then ran on
``signoff/dpc_cluster_1g2.toml`` with ``--record``::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  faults       5 of 5 items passed
    figures: ... power_mw=70.999 period_ns=0.833 setup_slack_ns=0.019008 hold_slack_ns=0.007766 ...
    SIGNOFF PASS dpc_cluster_1g2: 30 passed; not applicable: antenna, rebuilt, levels, record

Flow and project checks of the same layout:

=====================================  ===============================================
item                                   release 2.0 (R24)
=====================================  ===============================================
placed, ideal clocks                   -17.3 ps (TNS -0.16 ns)
after the tree and repair, SS          +7.7 ps, hold +10.2 ps
global route after repair              -4.3 ps, no overflow
final, flow, func SS / FF              +14.7 / +141.2 ps setup, +26.6 / +9.9 ps hold
sign-off, worst setup / hold           +19.0 / +7.8 ps
cells, cell area                       53,376, 7,503.8 um2 (1.3: 52,877, 7,445.3)
workload power (sign-off)              71.0 mW (1.3: 62.7 mW), estimate
SLVT share, spares counted             12.90% (1.3: 11.3%)
core clock skew, SS                    27.4 ps; port-register spread 9.7 ps
spares                                 41 clusters, 820 cells (164 SLVT), 20.28 um
pins                                   543 signal pins equal to 1.3 in the DEF and LEF
scan shift                             pass, 8 chains
equivalence, checkers, X, wrap proof   pass
IR at 1.25x (88.75 mW), VDD / VSS      2.27% / 1.99% (1.3: 1.97% / 1.84%), pass
clock-cell drop at 1.25x               within 1.6%, pass
macros in the IR run                   3.74 to 4.13 mW (256x64), 2.44 to 2.47 (256x32)
=====================================  ===============================================

Review findings GR-1 to GR-5
----------------------------

Read on the same layout after the run (``make g20-review-paths``, ``runs/r18_grade_review_paths.txt``
with the full report of each worst path; setup slack at SS in function mode, ps):

=============================================  ==========  =========  ===========  ======
paths                                          finding     placed     after tree   final
=============================================  ==========  =========  ===========  ======
fill port bits to the fill tree's registers    GR-1        -8.0       +7.4         +17.3
those registers to ``fill_chk``                GR-1        +4.1       +24.1        +23.1
command bits to the command tree's registers   GR-1        +191.2     +20.1        +36.6
those registers to ``cmd_chk``                 GR-1        +210.6     +164.4       +167.2
``u_stream_reset`` to ``drain_tvalid``         GR-3        +39.1      +46.3        +46.0
``u_stream_reset`` to ``fill_tready``          GR-3                                +65.2
=============================================  ==========  =========  ===========  ======

Placed and after-tree figures use estimated wires, the final ones the flow's extraction. The
placed figures count port budgets against ideal clocks, which is why the command tree reads
so much better there than after the tree. In the trial (R23) the fill tree missed by 42.1 ps
after the tree; the 1.3 structure had no registers inside the trees.

- GR-2: no lane stage changed; the planted lane faults ``operand_extra_stage`` and
  ``lane_valid_reset`` were caught on the grade's RTL (sign-off's faults check, 5 of 5).
- GR-4: 41 clusters of 20 cells each (``flow/spares.tcl`` of the grade): two SDFHx1, a
  DFFASRHQNx1, NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO22x1, XOR2x1, XNOR2x1, INVx1, INVx4, BUFx2
  and BUFx4 in RVT, the SLVT twins NAND2x1, AOI22x1, AO22x2 and BUFx4f, and a tie-high and a
  tie-low cell; 1,927 inputs tied, no design cell moved. Every logic cell lies within 20.28 um
  of a complete cluster (limit 25 um) and no cluster spreads over more than 3.61 um (limit
  8 um). The SLVT share with the spares counted is 12.90%.
- GR-5: in sign-off's power report each element bank draws 3.34 to 3.73 mW in the workload
  window before the limits file's 0.4 mW addition (3.74 to 4.13 mW with it), each scale bank
  0.94 and 0.97 mW (2.44 and 2.47 with 1.5 mW added), so every element bank stands at 3.27 mW
  or more. The 1.25 times IR run takes each macro at the larger of that and its figure (3.27
  and 1.64 mW) before scaling.

What failed or was not run
--------------------------

- ``make g20-check-views`` failed on these views in shift mode only: the Liberty model's
  ``fill_tlast`` arcs were 5.2 ps (setup) and 6.6 ps (hold) more pessimistic than flat timing at
  SS, against the check's 5 ps bar. The function-mode views passed. The check's whole-block
  slack now compares the endpoints inside the block, since the grade's worst path ends at a
  drain output, where the hand-off constraints are known to be tighter than the flow's; the
  ports stay judged one by one. Cause, found afterwards: models written from the shift SDC with
  ``scan_en`` held at 1 gave ``fill_tlast`` the same wrong checks, and those written with
  ``scan_en`` free gave its flat figures to 0.005 ps, while flat timing of ``fill_tlast`` (its
  three endpoints, the ``D`` pins of ``u_fill``'s ready, last-seen and discard flops) is the
  same with and without the constant. The grade's ``flow/views.tcl`` now writes the shift model
  with ``scan_en`` free, and ``check-views`` still holds it against flat timing with ``scan_en``
  at 1. ``make g20-views g20-check-views`` on this layout then passed every view: shift SS 2,304
  arcs within 1.448 ps, shift FF within 1.750 ps, function SS / TT / FF within 1.448 / 0.992 /
  1.749 ps.
- The 1.25x IR run, its macro bound, the clock-cell drop and ir-skew passed on this layout, run
  by hand in the copy; their figures beyond the table above were not read into this record.
- No release run from a fresh clone was made in this run; R25 (``runs/r19_release_2_0.rst``)
  is that run, and it rebuilt this layout byte for byte.
