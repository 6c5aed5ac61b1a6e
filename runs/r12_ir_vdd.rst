R16: the VDD difference between the IR run and sign-off's
==========================================================

At the workload's own power ``make ir-virus`` read 1.57% on VDD and 1.47% on VSS, where
sign-off's IR check read 1.31% and 1.47%. Run R16 traces that difference on the 1.0 layout built
again into ``build/final``. Sign-off's power and IR checks were run on it alone, and the project's
run took their table and report::

    signoff run signoff/dpc_cluster.toml --only power,ir -j 4 --out build/ir_study/signoff_10
    make ir-virus IR_SIGNOFF=build/ir_study/signoff_10 IR_VIRUS_DIR=build/ir_study/before_100 IR_VIRUS_SCALE=1.0
    make ir-virus IR_SIGNOFF=build/ir_study/signoff_10 IR_VIRUS_DIR=build/ir_study/before_125

Sign-off read 62.61 mW, and its IR check passed with 1.31% on VDD and 1.47% on VSS, as it did on
release 1.0. Every row of its table named an instance of the layout, so both runs matched
strictly. The project's run read the figures of R11 again to the last digit.

The two networks
----------------

Sign-off's run folder holds the script and log of its IR check for each net. Both runs solve
the same grid from the final layout with the same instance powers and feed points. They differ in
three places.

=========================  ==========================================  =====================================
item                       ``make ir-virus``                           sign-off
=========================  ==========================================  =====================================
feed points                96 a rail, ``signoff/bump_sources.toml``    the same 96 a rail
feed shape                 a 1.6 um square at each point               a pin box 1.6 x 1.6 um on the strap
M1 to M7, V1 to V8         the platform's values                       the same values
M8 / M9                    0.336 / 0.356 ohm a square                  0.401 / 0.401 ohm a square
instance powers            table and macro additions, 62.61 mW         the same list, 62.61 mW
macro current              each pin stripe draws its share             the stripes are joined at the pin
=========================  ==========================================  =====================================

The project's M8 and M9 values are those of the kit's extraction rules (8.45e-3 and 8.89e-3 at the
0.04 um minimum width), whose M7 value agrees with the platform's to 0.2%. Sign-off takes M7's
value for M8, M9 and the pad layer, since the kit gives none for them, which is 19% and 13% more.

Cause
-----

Each difference was taken alone with a study script outside the project's targets, on the powers
and feed points of the 1.0 run. The voltage of every pin was compared with sign-off's.

1. Feed shape. Sign-off's pin boxes in place of the squares moved no voltage by more than 1 uV.
2. M8 and M9. Sign-off's values in the router's solver raised the worst drop from 11.01 to
   11.92 mV on VDD and from 10.30 to 11.02 mV on VSS. The standard cells then agreed with
   sign-off's to 0.23 mV (VDD) and 0.09 mV (VSS) at the median.
3. Solver. The same script in OpenROAD on the final DEF, with sign-off's values and pin boxes,
   gave sign-off's 9.17 and 10.28 mV. What remains therefore lies in the solvers, and mostly at
   the macros. The worst cells under the macros agree to within 0.4 mV on VDD and 1.0 mV on VSS,
   where the router's solver reads less, and the macros differ by 1.2 to 3.1 mV on VDD and by
   -0.1 to 2.5 mV on VSS.

The current of the M4 to M5 vias over each macro shows the difference. In the router's solver
each of the 55 VDD pin stripes of scale bank 0 carries 61.7 uA, its share by length. In
sign-off's, the stripes carry 15.1 to 217.4 uA on VDD and 19.1 to 170.2 uA on VSS. Sign-off's
network joins every stripe of a macro at one node, at the mean place of its pins, as if the
macro held an ideal grid inside, and the current takes the stripes nearest the core's grid.

===================  =================  ======================  ========
macro at 1.0 x       ``make ir-virus``  with sign-off's M8, M9  sign-off
===================  =================  ======================  ========
VDD, scale bank 0    11.01 mV           11.92 mV                9.17 mV
VDD, element bank 6  10.78 mV           11.55 mV                8.48 mV
VSS, scale bank 0    10.30 mV           11.02 mV                9.03 mV
VSS, element bank 4  9.38 mV            10.26 mV                10.28 mV
===================  =================  ======================  ========

Both effects make up the VDD difference, the higher M8 and M9 values adding 0.92 mV and the
joined stripes taking 2.76 mV off at scale bank 0. The agreement on VSS is a coincidence of two
macros. The project's worst VSS node is at scale bank 0, and sign-off's is at element bank 4,
where its joined stripes gain nothing (10.26 against 10.28 mV).

The model kept
--------------

The project's model is kept, and no script was changed. The macro's abstract view shows 55 pin
stripes, each reached only through its own vias, with nothing inside that joins them. Drawing
each stripe's share along it is what the bound of R11 took, and it agreed there with the
solver's in-pin drop (0.75 against 0.67 mV). Sign-off's VDD figure scaled to 1.25 times
(11.46 mV) lies below the lowest case of that bound (13.32 mV, all current drawn at the vias),
although its M8 and M9 values are higher. The project's M8 and M9 values come from the kit's
extraction rules, while sign-off's repeat M7's. Sign-off takes its own values whatever the
project sets, so nothing in the project can bring the two figures together.

The feed points were found right, so no change to ``signoff/bump_sources.toml`` or its generator
is proposed.

Figures
-------

The project's run on the 1.0 layout, at the workload's power and at 1.25 times::

    VDD: worst 11.01 mV (1.57%) at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro (87.25, 111.17)
    VDD: worst clock cell 7.72 mV (1.10%) at clkbuf_0_g_element_bank_4__u_bank_port__001_
    VSS: worst 10.30 mV (1.47%) at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro (87.25, 110.78)
    VSS: worst clock cell 6.75 mV (0.96%) at clkbuf_0_g_element_bank_7__u_bank_port__001_
    ir_virus: pass, every rail within 3.0% and every clock cell within 2.0% of 0.7 V

    VDD: worst 13.80 mV (1.97%) at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro (87.25, 111.17)
    VDD: worst clock cell 9.65 mV (1.38%) at clkbuf_0_g_element_bank_4__u_bank_port__001_
    VSS: worst 12.90 mV (1.84%) at g_scale_bank[0].u_bank_port/g_macro.u_sram/u_macro (87.25, 110.78)
    VSS: worst clock cell 8.44 mV (1.21%) at clkbuf_0_g_element_bank_7__u_bank_port__001_
    ir_virus: pass, every rail within 3.0% and every clock cell within 2.0% of 0.7 V

Sign-off's clock cells were read from its voltage files with the summary step of
``scripts/ir_virus.py``. The column with sign-off's M8 and M9 values is the study run of step 2,
judged by the same summary.

=============================  ===============  ===============  ======================  ===============
figure                         R11              R16              R16, sign-off's M8, M9  sign-off, R16
=============================  ===============  ===============  ======================  ===============
VDD at 1.0 x                   1.57%            1.57% (11.01)    1.70% (11.92)           1.31% (9.17)
VSS at 1.0 x                   1.47%            1.47% (10.30)    1.57% (11.02)           1.47% (10.28)
clock cells at 1.0 x, VDD/VSS  not recorded     1.10 / 0.96%     1.20 / 1.05%            1.13 / 1.05%
VDD at 1.25 x                  1.97% (13.80)    1.97% (13.80)    2.13% (14.90)           not run
VSS at 1.25 x                  1.84% (12.90)    1.84% (12.90)    1.97% (13.80)           not run
clock cells at 1.25 x          1.38 / 1.21%     1.38 / 1.21%     1.50 / 1.31%            not run
=============================  ===============  ===============  ======================  ===============

Drops are in mV. With sign-off's values every figure stays within 3% a rail and 2% at the clock
cells. ``make ir-virus-bad`` on this layout refused every bad input, the cut M5 straps at 5.12%
and 5.13%.

Left unchecked
--------------

- The join in sign-off's network was read from its current file (node places and via currents),
  not from the solver's source. Why element banks 0, 1, 4 and 5 agree within 0.1 mV on VSS was
  not traced.
- The macros' abstract views have no grid inside, so neither model is known to be the true
  spread of a macro's current.
- Sign-off ran its power and IR checks only, on the DEF, before the GDS of this layout was
  written. ``make ir-maps`` and ``make ir-skew`` were not run, and dynamic drop was not analysed.
