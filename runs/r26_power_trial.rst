R34: power recovery, gating trials on the 3.1 floorplan
=======================================================

The breakdown of run R33 put 4.9 mW of 3.1's 30.3 mW of standard-cell power on clock edges that
change no register, most of it in the result words (1.3 mW), the response queue (0.39 mW), the
drain buffer (0.34 mW) and the fill entry registers (0.26 mW). R34 tried the ways of gating those
groups side by side on the 3.1 floorplan, each from synthesis through the clock tree, and the
promising ones through routing. Every trial ran in a development copy of the 3.1 copy with its
own build folder, 4 threads, pins from the 1.3 layout, and the settings named in the table. The
power figure is ``make power-estimate``: the locked bench's workload simulated on the tree
stage's netlist, read with the placement's parasitics at TT (run R33 validated it against
sign-off on 3.1's final layout within 1.5%). On the same measure 3.1's tree stage gives
30.025 mW of standard cells, so the 85% bar lies at 25.52 mW.

Trials
------

Skew and mean arrival are the tree stage's, at SS, over the 6,878 ``core_clk`` registers; setup
is after the stage's repair. "Band" is the global route's gcells over capacity in the band over
the keep-out after repair (3.1's check allows 13)::

    trial  setting                                   gates / bits  mean  skew SS/FF  setup   place cong.  band  cells mW
    A2     gating, reset exceptions out, 100 ps,      112 / 1,672  290.7  48.3/28.6   +0.1    883          -     -
           tree bound 60 ps, late gates sized
    A3     as A2, tree bound 20 ps                    112 / 1,672  311.0  26.3/24.3   +1.3    883          -     27.90
    A5     as A3, crossbar scale words kept           109 / 1,632  331.6  25.0/14.9   -34.0   84           -     -
    B1     as A3, fill entry registers kept            96 / 1,416  320.6  25.4/17.5   -1.7    327          -     -
    B2     as B1, revision 0x06                       192 / 2,744  321.1  22.0/22.1   +0.8    230          29    25.84
    C1     as B2, fill entry registers gated          208 / 3,000  340.9  21.2/12.9   -10.6   324          -     26.06
    C2     as B2, second gates in the lanes           205 / 2,937  318.8  19.2/18.6   +4.9    1,020        91    25.79
    D1     as C2, buffers behind gates made BUFx2          -       -      -/42.7      -       1,020        -     -
    E1     as C2, tree of BUFx2 to BUFx8                   -       315.3  25.5/19.3   +1.1    1,020        -     25.63
    F1     as B2, far groups split (kept)             192 / 2,744  328.8  17.0/15.7   -4.3    230          11    26.12
    F2     as C2, far groups split                    205 / 2,937  364.5  16.8/16.5   +5.1    1,020        18    26.08

The A trials gated 1,672 bits but none of the result words or the response queue. Synthesis keeps
the enable multiplexer of a register whose synchronous reset may be unknown, and the core reset
comes from the two flops of ``dpc_reset_sync``, which have no reset of their own. Built alone,
``dpc_result`` gated all 1,024 result words; behind a two-flop synchronizer none. Revision 0x06
takes the reset off the result words and the response queue, whose words are read only once
``entry_present`` or ``queued`` marks them written. The bench passes on it, including the ID
check of revision 0x06, and the four-state reset run finds every control output known.

The reset ports' two exceptions had kept every enable multiplexer in A's first build. They reach
each synchronous reset through the test-mode bypass, and synthesis keeps the multiplexer of a
register on a path that an exception names, so synthesis reads the constraints without them.

Gating the fill entry registers (A5 with the scale words kept, C1) cost 10 to 34 ps of setup on
the gates' enables, which come from ``fill_tvalid`` within its 500 ps budget: the gate's clock
leads its registers by its delay and the buffer behind it, so the enable loses that lead
(PR-2). Those registers keep their clock. Second gates in the lanes (C2) gained 0.05 mW in the
estimate and quadrupled the placement's congestion map. Making the buffer behind each small gate
a BUFx2 (D1) spread the fast arrivals to 42.7 ps. A tree of small buffers (E1) saved 0.16 mW and
kept C2's placement.

Split groups
------------

Synthesis groups registers by enable, not by place. On B2's placement 15 gates drove registers
spread over 40 to 147 um (half perimeter), most of them in the drain buffer, the drain
multiplexer, the crossbar and the sequencer, so their clock nets crossed the band and the tree
builder buffered each. The tree stage now splits a group that spans over 25 um along its longer
side until each part is within 25 um, and gives each further part a copy of the gate on the same
clock, enable and test enable. On B2's netlist (F1) that made 54 copies, brought the band from 29
to 11 gcells over capacity and the skew at SS from 22.0 to 17.0 ps, and routed with setup
+9.6 ps at SS and hold +9.9 ps at FF. It cost 0.27 mW in the estimate, as the copies and their
wires switch when enabled. F1 is kept: it is the only trial that meets the congestion, skew and
timing bars together.

What limits the cut
-------------------

In F1's estimate the registers' clock pins fall from 8.68 to 5.36 mW, but the clock tree only
from 4.93 to 4.44 mW: the tree above the gates still switches every cycle, and every gate adds
its own cell and the buffer that the tree builder puts behind it (0.4 to 0.65 mW over all
gates). The estimate puts F1 at 0.870 of 3.1, and the final layouts of B2 and C2 came to 0.875
and 0.872 of 3.1's final layout on the same measure, so the 85% bar is not expected to be met
by gating alone. The idle run of B2's final layout gave 3.82 mW against 8.56 mW for 3.1 (0.45).

Not tried: a tree built on the routed layers' wire model, downsizing of the data paths, and
gating of the crossbar's operand words and the sequencer's head words, which the same reset rule
keeps from gating (480 bits).
