R26: dense tile trial
=====================

The 1.3 RTL with revision 5, synthesized with the 909 ps constraints, was placed on the dense
floorplan (173.124 x 123.660 um) with scan flops, clock gates, 5% OCV and the uncertainty in,
then taken through the spares, the tree and global and detailed routing. Four placements were
compared, each in its own build folder (``make d30-trial``, 4 threads): the macro row's free
9.2 um at the east or west end (``ROW_GAP``), and the scale pair's top edge 12 or 24 um under
the macro row (``EAST_PAIR_DROP``). Each north port's buffer stands in the top rows under the macro row, at its pin's x
(``flow/place.tcl``); left where its loads pulled it, ``drain_tready``'s wire from the pin ran
56 um, and the timing model lost 5.0 ps of it (the views check's bar). The RTL needed no change,
so the derivative's RTL is that of 1.3 with revision 5.

Placements compared
-------------------

Slack is setup at SS in function mode. Placed slack is the placement stage's own figure after
setup repair with ideal clocks. The congestion columns count the gcells over the adjusted
capacity that the global router reports, at the mouth of banks 2 and 3 and in the band over the
keep-out and its ring (x 41.3 to 74.1 um, y 78.2 to 80.5 um), after the repair on global routes.
No placement had global-route overflow or detailed-route violations.

==========  ===========  ============  ===========  ===========  ==========  ==========  =========
row gap,    placed       global route  routed       routed hold  mouth of    band over   all gcells
pair drop   (ps)         (ps)          (ps)         FF (ps)      banks 2, 3  keep-out    over
==========  ===========  ============  ===========  ===========  ==========  ==========  =========
east, 12    -15.0        -2.0          +17.0        +10.0        32          36          485
west, 12    -2.0         -17.2         +10.5        +9.1         19          86          782
east, 24    -23.4        +1.9          +17.7        +6.8         20          16          302
west, 24    -39.2        +2.1          +11.5        +6.1         0           13          215
==========  ===========  ============  ===========  ===========  ==========  ==========  =========

With the free width at the east end, the channel of banks 2 and 3 (x 58.2 to 65.2 um) opens over
the keep-out itself, and its 278 pins' wires crowd both sides of the keep-out's edge: 32 and 20
gcells over capacity at its mouth, up to twice the adjusted capacity. At the west end the
channel moves to x 67.4 to 74.4 um, its mouth opens over the east side of the ring, and the
wires turn east into rows at full density. The pair's drop decides the band: with the pair's
top 12 um under the row, the band's region runs into the pair at the east end and grows south,
and the bank-port cells crowd the band over the keep-out (36 and 86 gcells); 24 um down, the
band keeps its full width above the pair (16 and 13 gcells).

Layout kept: west, 24 (the layout's defaults). It is the only placement with no congestion at the
mouth of banks 2 and 3, it has the least in the band over the keep-out and over the whole block,
and its worst gcell uses 130% of the adjusted capacity against 200% in the three others. Its
placed miss of 39.2 ps is 4.3% of 909 ps, within the trial's bar of about 5%, and the tree and
repair close it: +2.1 ps at global route, +11.5 ps routed. East, 24 routed 6.2 ps better, but its
channel mouth over the keep-out reaches twice the capacity. The placed misses of west, 24 are lane
3 paths, since the pair splits lane 3's region at mid-height; threshold swaps close every one of
them (below), so no RTL change was taken.

Failing paths by class
----------------------

``flow/path_classes.tcl`` on the kept placement, at SS with estimated wires, before and after
each failing path's cells are given their SLVT twins (``make d30-trial``). The scale paths
(scale macro to crossbar register, crossbar register to each lane's operand scale register) are a
class of their own. The port, reset, SRAM, crossbar, normalization, sequencer and register classes
had no failing path::

    when     class           count    worst  worst path
    before   accumulator         1     -1.3  g_lane[3].u_lane/u_block_acc/block_sum[2] -> block_sum[..]
    before   lanes              26    -39.2  g_lane[3].u_lane/product_values[36] -> tree_sum[45]
    before   scales              0      0.0
    swapped  (every class)       0      0.0
    SLVT share 6.12% before, 6.48% after the swaps

Scale paths (DT-2)
------------------

``flow/review_paths.tcl`` after the tree, at SS, on estimated wires (ps). Every scale path keeps
more than 360 ps, so the scales fit their stages without a register of their own:

==========  ============  ============  ============  ============  ============
placement   macro to      crossbar to   crossbar to   crossbar to   crossbar to
            crossbar      lane 0        lane 1        lane 2        lane 3
==========  ============  ============  ============  ============  ============
east, 12    +384.6        +468.7        +482.4        +483.5        +575.7
west, 12    +375.1        +461.4        +468.7        +474.8        +567.1
east, 24    +379.4        +388.4        +396.0        +493.3        +558.7
west, 24    +362.0        +476.6        +472.1        +482.4        +550.8
==========  ============  ============  ============  ============  ============

Density on rows (DT-5) and IR
-----------------------------

The rows that exist hold 12,003.6 um2 (no rows in the channels, the halos, the keep-out and the
free 9.2 um), 631.7 um2 of them in the ring. The placed cells, 7,125.9 um2 with taps and caps
(``flow/density.tcl``), fill 59.7% of them, 61.3% with the ring counted at half, against the
plan's 60% at global placement and 63% once placed. The placer's target density of 0.6 was
kept, since no placement overflowed at global route. The floorplan's own utilization, cells and
macros over the core, is 61.24%.

The placement's static IR estimate (``flow/ir.tcl``, every net at activity 0.25, macros at 3.0
and 1.5 mW, bumps from (8, 12) um) read 1.91% on VDD, worst at element bank 6, and 2.08% on VSS, worst at lane 1's clock gate
before the tree exists, against 2.09% and 2.35% for the 1.0 trial on the same basis (R02).
The VDD bump at (58, 62) um stands over the keep-out and feeds it through the M8 and M9 straps
and the ring.

Congestion map
--------------

``scripts/congestion_map.py`` draws the global router's report: macros grey, the keep-out and its
ring in blue, gcells over the adjusted capacity from yellow (100%) to red (150% and more).
``doc/dense_congestion.png`` is that of the kept placement.

Not done: the trial ran one placement seed for each of the four settings, and no target density
other than 0.6 was tried.
