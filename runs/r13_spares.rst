R17 to R19: release 1.2, spare cells on the routed 1.1 database
===============================================================

Release 1.2 adds spare cells to the 1.1 final database with no change of function, so that a
later fix can be made in the metal layers alone. The plan is the section "Spare cells" of the
specification in the 1.2 copy: clusters of 16 regular-threshold cells, one at the centre of each
control unit, a lattice at a pitch of 20 um over the rest, and further clusters for the cells
that the lattice leaves beyond 20 um, with every placed logic cell within 25 um of a cluster's
centre. The stages of ``eco/spares/`` take the fill out of the 1.1 final database, place the
clusters in free sites with every 1.1 cell locked, tie the spare inputs, route the tie nets, and
hand the database to the 1.0 final stage, which puts the fill back and writes the netlist. ``make
spare-layout`` runs them, the GDS and the reports in about a minute on four threads.

R17: first layout and sign-off
------------------------------

The first plan gave 41 clusters (6 at control units, 32 on the lattice, 3 covering), 656 spares.
The placement moved a few cluster centres out of the channel mouths, the keep-out and the macro
halos before legalizing the spares::

    place: 41 clusters, 6 at control units, 32 on the lattice at a pitch of 20.0 um, 3 covering the rest
    tie: 41 clusters, 1476 spare inputs tied
    route: 82 tie nets routed, 0 left without wires, 0 nets open in all, 0 routing violations

Sign-off on ``signoff/dpc_cluster_r12.toml`` passed every check but two. The frozen check failed
on the clock tree and the logic, in the same 123 items, which are the three flip-flops of each
cluster counted as added registers::

    fail clock_tree: 123 changes: spare_c00_dffr (added), spare_c00_sdfh_0 (added), ... and 118 more
    fail logic: 123 changes: spare_c00_dffr (added), spare_c00_sdfh_0 (added), ... and 118 more

The check counts a flip-flop whose clock is tied low and whose output is open as a change of the
logic and of the clock tree's sinks, so ``spare_*`` is listed under ``except`` with that reason,
and equivalence to the 1.1 RTL is proven apart (``make spare-equiv``, equivalent). The record
check had no row for the new configuration yet. The project's scan shift check failed too,
since it held the count of scan flops in the netlist to the chains' lengths and found the spare
``SDFHx1`` cells beside them. It now counts flops named ``spare_`` apart, and ``make
scan-spares-bad`` shows the count failing when they are taken as chain flops.

R18: record run that lost its reference netlist
-----------------------------------------------

The run with ``--record`` and the ``except`` entry ended SIGNOFF FAIL on size, equiv and gate
simulation of the synthesized netlist::

    error run: files.synth: there is no file build/release11/src/build/synth/dpc_cluster.v

A make call between the runs had copied the 1.1 copy again, because a file of the project had
changed, and the copy starts without the synthesis that ``make eco-synth`` adds. Its figures
were not kept. Nothing is made while a sign-off runs from then on, and ``make signoff`` runs
``eco-synth`` before each sign-off that reads that netlist.

The layout picture of R17 showed two pairs of clusters a few micrometres apart. A lattice point
above the rows had moved to the centre of its cells only after the check for a nearby control
cluster, so it landed 4 um from the fill parity cluster and 7 um from the address generators'.
The move now comes first, which gives 40 clusters (6 at control units, 29 on the lattice, 5
covering) and 640 spares.

R19: sign-off
-------------

On the 40-cluster layout sign-off passed with ``--record``, which wrote the configuration's 18
figures to ``runs/signoff.csv``::

    PASS  frozen       8 of 8 items passed, 122 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpc_cluster_r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It counted 640 cells added, none moved, removed or resized, and 302 nets rerouted: the 80 tie
nets and 222 neighbours whose wires the detailed router moved. The distance check and the
project's checks on the same layout::

    spare_distance: 40 clusters (40 complete), 640 spare cells, 52237 logic cells, worst distance
        20.26 um (g_lane[2].u_lane/u_mul_array/_2707_ to c29), limit 25 um, worst extent 6.56 um (c23), limit 8 um
    chains 870 870 870 870 870 870 870 869, 6959 scan flops, 80 spare scan flops apart
    scan shift: pass, 8 chains
    slvt_pct 11.34
    equiv: build/release12/final/dpc_cluster.v against the RTL: equivalent

Before and after
----------------

Before is release 1.1 (sign-off of run R15, project checks of R15 and R16); after is R19 with the
project's checks on its layout. The flow's own figures come from ``make spare-report``, which
times both final databases with their SPEF and reads vectorless power at both corners.

============================================  =====================  =====================
figure                                        1.1                    1.2
============================================  =====================  =====================
cells, standard / spares                      52,237 / 0             52,237 / 640
cell area                                     7,347.3 um2            7,445.3 um2
wire length                                   510,541 um             511,187 um
setup, function, SS / TT / FF (sign-off)      +11.8 / +118.5 /       +12.8 / +118.1 /
                                              +173.1 ps              +173.1 ps
hold, function, SS / TT / FF (sign-off)       +24.2 / +16.6 /        +25.1 / +16.2 /
                                              +9.4 ps                +9.4 ps
setup, slow corner (flow)                     +14.8 ps               +15.0 ps
hold, slow / fast corner (flow)               +20.1 / +9.6 ps        +20.1 / +9.6 ps
workload power (sign-off)                     62.712 mW              62.717 mW
vectorless power, SS (flow)                   84.455 mW              84.463 mW
leakage, SS (flow)                            1.7311 mW              1.7324 mW
IR drop, workload (sign-off)                  1.47%                  1.47%
IR drop, 1.25 times, VDD / VSS                1.97% / 1.84%          1.97% / 1.84%
IR bound at the macros, VDD / VSS             1.90-2.44% /           1.90-2.44% /
                                              1.73-2.12%             1.73-2.12%
clock cells, 1.25 times, VDD / VSS            1.38% / 1.21%          1.38% / 1.21%
clock-cell drop, sign-off's voltages          1.13%                  1.13%
core skew, SS / FF                            23.1 / 18.4 ps         23.1 / 18.4 ps
  with the 1.25x drop (``make ir-skew``)      26.2 / 18.7 ps (R20)   26.2 / 18.7 ps
port-register spread, SS / FF                 6.2 / 7.5 ps           6.2 / 7.5 ps
SLVT share                                    11.48%                 11.34%
============================================  =====================  =====================

The spares never switch, so they add only leakage, 1.3 uW at SS. The worst paths in sign-off's
reports are the same before and after, and their slack moved by at most 1 ps, through the
neighbours that the router moved (1.1 from the sign-off of the release run R20)::

    setup SS  fill_tdata[73] -> u_fill_check/chk[0]$_SDFF_PP1_                            +11.8 -> +12.8 ps
    hold SS   fill_tdata[64] -> u_fill/entry[64]$_SDFFE_PP0P_                             +24.2 -> +25.1 ps
    hold FF   g_lane[0].u_lane/u_block_acc/block_sum[1] -> g_lane[0].u_lane/block_scale_a[4]  +9.4 -> +9.4 ps

Left unchecked
--------------

- No fix was made with the spares, so the plan's claim that an x1 spare drives a 50 um net
  without a buffer rests on the wire capacitance alone.
- The spares' flip-flops have their clocks tied low, so no timing view or sign-off check times
  them; a fix that clocks one must be timed then.
- ``make ir-skew`` had not been run on 1.1 before this release; its 1.1 figures come from the
  release run R20.
