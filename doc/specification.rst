dpc_cluster specification
=========================

``dpc_cluster`` is one MX block-scaled dot-product cluster of the Poissy-DPC
accelerator, built in ASAP7 for a 1.1 GHz core clock. The RV32 cores of the
neighboring control partition send it DOT, FILL and DRAIN commands over a
64-bit valid/ready command link and receive one response for each command.
The block holds eight element banks of 256 x 64 bits, which store packed 8-bit
elements (INT8, E4M3 or E5M2), and two scale banks of 256 x 32 bits, which
store the E8M0 scales, one for every 32 elements. A 128-bit AXI4-Stream slave
fills the banks and a 128-bit AXI4-Stream master drains them. A DOT streams
one operand vector A to every lane and a second vector B to each lane from its
own bank, and each lane writes back one FP32 or BF16 dot product. A register
port on its own clock gives status, error counters, memory BIST and a scratch
register.

The number of lanes is the parameter ``LANES``. It is 4 in this design, and
the RTL is correct for 3, 4 and 5. Each lane multiplies eight element pairs a
cycle, so the block sustains ``8 * LANES`` products a cycle (32 with four
lanes), which is one 32-element block per lane every four cycles.

The ports, command words, responses and registers are specified in the
document "dpc_cluster interface". The reference model ``dpc_model_pkg``
computes the arithmetic of section `Number formats`_ bit for bit.

Units
-----

Every module is in its own file under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - unit
     - modules
     - function
   * - command receiver
     - ``dpc_cmd_rx``, ``dpc_parity_check``, ``dpc_two_rail``
     - registers commands at the port, checks their byte parity, holds the
       two-entry command queue and drives the response port
   * - sequencer
     - ``dpc_seq``
     - checks and decodes commands, tracks region hazards, issues to the
       compute, fill and drain engines and returns responses
   * - address generators
     - ``dpc_agu`` (A, B and result)
     - row addresses of the operand and result streams, with one bank
       address for each lane on B
   * - bank ports and crossbar
     - ``dpc_bank_port`` (one a macro), ``dpc_xbar``, ``dpc_drain_mux``
     - per-bank arbitration and BIST multiplexer, the 8 to ``LANES + 1``
       operand crossbar with its output registers, and a registered 128-bit
       read multiplexer over all ten banks for the drain
   * - fill and drain
     - ``dpc_fill``, ``dpc_drain``
     - AXI4-Stream slave and master, one 128-bit beat a transfer
   * - lanes
     - ``dpc_lane``, ``dpc_mul_array``, ``dpc_align``, ``dpc_adder_tree``,
       ``dpc_block_acc``
     - eight products a cycle and the 48-bit block sum
   * - normalization
     - ``dpc_norm`` (one slice inside each lane), ``dpc_result``
     - block scale, running sum, rounding, result packing, the result
       descriptor queue and the in-order result write queue
   * - register port
     - ``dpc_reg_port``, ``dpc_reg_cdc``, ``dpc_regs``
     - request/acknowledge port on ``reg_clk``, toggle crossing and the
       registers on ``core_clk``
   * - memory BIST
     - ``dpc_mbist``
     - March C- on all ten macros in parallel
   * - wrappers
     - ``dpc_sram_256x64``, ``dpc_sram_256x32``, ``dpc_clock_gate``,
       ``dpc_sync``, ``dpc_reset_sync``
     - the only modules that name a macro, a clock gate cell or a
       synchronizer chain

The parity checker of each stream is a separable-code checker built from
two-rail checker cells, as in "Fault-Tolerant Computing: Self-Checking
Modules", sections "TSC Checkers for Separable Codes" and
"Totally-Self-Checking Error Signal Combining". ``dpc_two_rail`` is a module
of its own and is kept through synthesis.

Pipeline
--------

Operand path
~~~~~~~~~~~~

A bank address travels from the address generator to a lane's operand
register through three register stages.

=====  ==================================  =====================================
stage  register                            content
=====  ==================================  =====================================
0      address generator output register   row address of each bank
1      SRAM macro input latch              address captured by the macro
2      crossbar output register            the selected 64-bit word
3      lane operand register               the word entering the lane
=====  ==================================  =====================================

The requirements bound this path at four cycles (Poissy-DPC requirements,
section "Known risks"). One repeater stage may be added on the broadcast A
bus if the placed timing needs it. The B and scale paths then get a matching
register, so that the words of one beat still reach the lane in the same
cycle. No further stage is allowed.

A DOT of N blocks reads one word a cycle from its A bank and from the B bank
of every lane for 4N consecutive cycles. The scale words of each block are read
during the four cycles of that block. The beats of one DOT enter the lanes in
consecutive cycles.

Lanes
~~~~~

The lane pipeline has no stall. Several DOTs can be in flight at once, so each
beat carries its own command state beside the data: valid, block-first,
block-last, dot-first, dot-last, the element format and the result format. The
valid bit and the flags run on the free-running clock, and the data registers
stand behind the lane's clock gate.

From the operand register a beat passes the decode and eight 9 x 9 signed
multipliers, the alignment of each product to the grid of its format, an
8-to-2 carry-save tree and the block accumulator. The accumulator is 48 bits
wide and its loop takes one cycle (Poissy-DPC requirements, section "Known
risks"). In the first cycle of a block it adds the tree's carry and sum to
zero, and in the other three to its own value. After the fourth beat the block
sum goes to the lane's normalization slice together with the two scales of the
block. The latency from the operand register to the lane's result is fixed and
is invisible at the ports.

Normalization and results
~~~~~~~~~~~~~~~~~~~~~~~~~

The normalization slice counts the leading zeros of the block sum, shifts it,
adds the two scale exponents, and adds the block to the running sum of the
DOT. Because a new block arrives only every four cycles, the running-sum loop
may take up to four cycles. At the last block of the DOT the slice rounds the
running sum to FP32 or BF16.

At issue the sequencer pushes a result descriptor (bank, row and result format)
into a queue in ``dpc_result``, which pops it when the dot-last results arrive,
so every result goes to its own command's address. ``dpc_result`` packs the
lane results into result words and writes them through an in-order write
queue. A result write waits in that queue while an operand read holds its
bank. The sequencer holds the next DOT at issue while the result queue cannot
take its results.

Fill and drain paths
~~~~~~~~~~~~~~~~~~~~

A fill beat is registered at the port, together with its check pair, and is
written into its bank or bank pair in the cycles that higher-priority accesses
leave free. A drain read passes from the macro through the registered drain
read multiplexer to the drain output register, which drives the port.

Number formats
--------------

This section is exact. The value of every DOT result follows from it.

Elements
~~~~~~~~

Each element is decoded to a signed multiplier operand ``v`` (9-bit two's
complement) and an exponent ``E``. For the FP8 formats, ``s`` is the sign bit,
``e`` the exponent field and ``m`` the significand with its hidden bit, and
``v = s ? -m : m``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 40 26

   * - format
     - fields
     - decode
     - element value
   * - INT8
     - two's complement byte
     - ``v`` = the sign-extended byte, ``E = 0``
     - ``v * 2^-6``
   * - E4M3
     - ``s eeee mmm``, bias 7
     - ``e == 0``: ``m = mmm``, ``E = 1``. Otherwise ``m = 8 + mmm``,
       ``E = e``.
     - ``v * 2^(E-10)``
   * - E5M2
     - ``s eeeee mm``, bias 15
     - ``e == 0``: ``m = mm``, ``E = 1``. Otherwise ``m = 4 + mm``,
       ``E = e``.
     - ``v * 2^(E-17)``

E4M3 has no infinity. Its NaN is ``eeee = 1111`` with ``mmm = 111``, of either
sign. In E5M2, ``eeeee = 11111`` with ``mm = 00`` is an infinity of sign ``s``,
and any other ``mm`` is a NaN. A NaN or an infinity element has ``v = 0`` and
acts only through the flags below. A zero element is one with ``v = 0`` that is
neither a NaN nor an infinity (an FP8 element with ``e = 0`` and ``m = 0``, or
the INT8 byte 0).

Products and the alignment grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair gives the product ``P = va * vb`` (17-bit signed) and the shift
``k = Ea + Eb - 2`` (``k = 0`` for INT8). The product is placed on a fixed
48-bit signed grid ``Q`` whose least significant bit has the weight given
below.

.. list-table::
   :header-rows: 1
   :widths: 12 46 22 20

   * - format
     - aligned product ``Q``
     - shift range
     - weight of the LSB
   * - INT8
     - ``Q = P``
     - none
     - ``2^-12``
   * - E4M3
     - ``Q = P << k``
     - ``k = 0 .. 28``
     - ``2^-18``
   * - E5M2
     - ``sh = k - 22``. ``sh >= 0``: ``Q = P << sh``. ``sh < 0``:
       ``Q = P >>> -sh``.
     - ``sh = -22 .. 36``
     - ``2^-10``

The INT8 and E4M3 grids are exact. The smallest nonzero E4M3 product is
``2^-18`` (two subnormals of ``2^-9``) and the largest is ``448^2``, about
``2^17.6``, so 32 products span less than ``2^41`` grid units. The E5M2 range
is too wide for 48 bits. The largest E5M2 product, ``57344^2``, is about
``2^31.6``, and 32 of them on a grid of ``2^-10`` come to about ``2^46.6``
units, so ``2^-10`` is the finest grid that cannot overflow. For ``sh < 0`` the
arithmetic shift drops the product bits below ``2^-10``, which rounds each such
product toward minus infinity (floor) before the sum. A negative product with
bits below the grid therefore becomes one grid unit more negative than its
truncated magnitude.

Blocks
~~~~~~

The block sum ``S`` is the sum of the 32 aligned products of the block, in
48-bit two's complement. It never overflows, and for INT8 and E4M3 it is exact.

Each block also has three flags.

=====  ========================================================================
flag   set when
=====  ========================================================================
nan    any A or B element of the block is a NaN, an infinity is multiplied by
       a zero element, or either scale of the block is ``0xFF``
pinf   an infinity is multiplied by a nonzero finite element or by an
       infinity, and ``sa xor sb = 0``
ninf   as pinf, with ``sa xor sb = 1``
=====  ========================================================================

The flags of a DOT are the OR of the flags of its blocks. INT8 has no special
values.

The scales are E8M0. A scale ``x`` has the value ``2^(x-127)``, and
``x = 0xFF`` is a NaN. The value of a block is
``B = S * 2^(f + xa + xb - 254)``, with ``f = -12`` for INT8, ``-18`` for E4M3
and ``-10`` for E5M2, where ``xa`` is the A scale and ``xb`` the lane's B scale
of the block.

Running sum
~~~~~~~~~~~

Each lane keeps one running sum ``R`` for each DOT in an extended format: sign
``rs``, magnitude ``rm`` (48 bits, bit 47 set unless ``R`` is zero) and
exponent ``re`` (signed). Its value is ``(-1)^rs * rm * 2^re``. Zero is
``rm = 0`` with ``rs = 0``, and its ``re`` has no meaning. ``re`` stays
between -366 and 309, so a 12-bit signed field holds it.

A block sum is converted to the extended format as follows. ``S = 0`` gives
zero. Otherwise ``bs`` is the sign of ``S``, ``lz`` is the number of leading
zeros of ``|S|`` in 48 bits, ``bm = |S| << lz`` and
``be = f + xa + xb - 254 - lz``.

``R`` starts at zero, and the blocks are added in order ``k = 0, 1, ... N-1``.
The addition ``R' = R + B`` proceeds as follows.

#. If one operand is zero the result is the other. If both are zero the result
   is zero.
#. ``X`` is the operand with the larger exponent, or ``R`` if the exponents are
   equal, and ``Y`` is the other. ``d = eX - eY``. ``Ym = 0`` if ``d >= 48``,
   and otherwise ``Ym = Y.m >> d``, dropping the bits shifted out.
#. With equal signs, ``T = X.m + Ym`` in 49 bits. If ``T[48]`` is set,
   ``m = T >> 1`` (bit 0 dropped) and ``e = eX + 1``. Otherwise ``m = T[47:0]``
   and ``e = eX``. The sign is ``X.s``.
#. With different signs, ``T = X.m - Ym`` with the sign ``X.s`` if
   ``X.m >= Ym``, and otherwise ``T = Ym - X.m`` with the sign ``Y.s``. If
   ``T = 0`` the result is zero. Otherwise ``lz`` is the number of leading
   zeros of ``T`` in 48 bits, ``m = T << lz`` and ``e = eX - lz``.

The addition loses only the bits shifted out of ``Y.m`` and the bit dropped on
a carry, both toward zero in magnitude.

Rounding
~~~~~~~~

At the end of the DOT each lane produces its result from the DOT flags and
``R``. The first row that applies gives the result.

==========================  ==============  ==========
condition                   FP32            BF16
==========================  ==============  ==========
nan, or both pinf and ninf  ``0x7FC00000``  ``0x7FC0``
pinf                        ``0x7F800000``  ``0x7F80``
ninf                        ``0xFF800000``  ``0xFF80``
``R`` is zero               ``0x00000000``  ``0x0000``
otherwise                   ``R`` rounded   ``R`` rounded
==========================  ==============  ==========

Both targets have an 8-bit exponent with bias 127 and ``emin = -126``. The
significand has ``p = 24`` bits for FP32 and ``p = 8`` bits for BF16, hidden
bit included. A nonzero ``R`` is rounded to nearest, ties to even, with
subnormals, in these steps.

#. ``E = re + 47``, so that ``2^E <= |R| < 2^(E+1)``.
#. ``q = max(E, -126) - p + 1`` is the exponent of the weight of the last
   significand bit of the result.
#. ``n = q - re`` (at least ``48 - p``). If ``n < 48``, ``I = rm >> n`` and
   ``r = rm - (I << n)``. If ``n >= 48``, ``I = 0`` and ``r = rm``.
#. ``I`` is incremented if ``r > 2^(n-1)``, or if ``r = 2^(n-1)`` and ``I`` is
   odd.
#. If ``I = 2^p``, then ``I = 2^(p-1)`` and ``q = q + 1``.
#. If ``I >= 2^(p-1)``, the exponent field is ``q + p + 126``. A field of 255
   or more gives the infinity of sign ``rs``. Otherwise the fraction is
   ``I - 2^(p-1)``. If ``I < 2^(p-1)``, the field is 0 and the fraction is
   ``I``, which is a subnormal, or a zero of sign ``rs`` when ``I = 0``.
#. The result is ``rs << (p + 7) | field << (p - 1) | fraction``.

A BF16 result occupies 16 bits. The lane hands it on in bits 15:0 of its
32-bit result with bits 31:16 at zero.

Memories and address map
------------------------

Banks
~~~~~

=====  ===============================  ===========  ==========================
bank   macro (wrapper)                  words        word content
=====  ===============================  ===========  ==========================
0..7   ``fakeram_256x64``               256 x 64     eight elements, element
       (``dpc_sram_256x64``)                         ``j`` in bits ``8j+7:8j``
8, 9   ``fakeram7_256x32``              256 x 32     four E8M0 scales, scale
       (``dpc_sram_256x32``)                         ``j`` in bits ``8j+7:8j``
=====  ===============================  ===========  ==========================

Banks 8 and 9 are scale bank 0 and scale bank 1. An address is a bank and an
8-bit row, so each element bank is a contiguous 2 KiB. Scale bank 0 serves the
A stream and scale bank 1 the B stream.

The macro captures ``addr_in``, ``we_in``, ``wd_in`` and ``ce_in`` at the
rising edge of its clock. After a read, ``rd_out`` is valid from the
clock-to-output time (218 ps in the typical model) until the next access. The
read data is used only in the cycle after the read, because the model drives X
after an edge without ``ce_in``. A write replaces the whole word. No reset
changes the contents of a macro.

DOT addressing
~~~~~~~~~~~~~~

A DOT of N blocks, with the fields of its command word (see "dpc_cluster
interface", section "Command words"), makes these accesses.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - access
     - bank
     - rows and bits
   * - A operand
     - A bank
     - rows ``A_row + c`` for ``c = 0 .. 4N-1``, one a cycle
   * - B operand of lane ``l``
     - ``(B_bank + l) mod 8``
     - rows ``B_row + c``, read in the same cycle as A row ``A_row + c``
   * - A scale of block ``k``
     - scale bank 0
     - word ``Ascale_row + (k >> 2)``, byte ``k & 3``
   * - B scale of block ``k``, lane ``l``
     - scale bank 1
     - word ``Bscale_row + k * ceil(LANES/4) + (l >> 2)``, byte ``l & 3``
   * - FP32 result of lane ``l``
     - result bank
     - word ``R_row + (l >> 1)``, bits ``32*(l&1)+31 : 32*(l&1)``
   * - BF16 result of lane ``l``
     - result bank
     - word ``R_row + (l >> 2)``, bits ``16*(l&3)+15 : 16*(l&3)``

Block ``k`` is made of words ``4k .. 4k+3`` of the A and B rows. Element ``i``
of the block (``i = 0 .. 31``) is byte ``i & 7`` of word ``4k + (i >> 3)``, and
the lane multiplies A element ``i`` by B element ``i``. A DOT writes
``ceil(LANES * 32 / 64)`` result words for FP32 and ``ceil(LANES * 16 / 64)``
for BF16 (2 and 1 with four lanes). The unused bits of a partly filled result
word are written as zero.

Regions and bank priority
~~~~~~~~~~~~~~~~~~~~~~~~~

Hazards are tracked by region. A region is 32 rows of one bank
(``row >> 5``), which gives eight regions in each of the ten banks.

Each bank takes one access a cycle. When several requesters want a bank in the
same cycle, it goes to the first of the following.

#. The BIST controller, which owns every bank outright while it tests.
#. An operand read (A, B or scale) of a DOT.
#. A result write.
#. A fill write.
#. A drain read.

Operand reads always win, so a DOT never stalls after it has issued. A
request that loses waits for a free cycle, and the starvation guard of
section `Ordering and hazards`_ bounds the wait of the streams.

Ordering and hazards
--------------------

Commands leave a two-entry queue in the order in which they were accepted and
pass through the sequencer's head register. The command at the head is first checked for the error lock, parity, legality and
bank collisions (see "dpc_cluster interface", section "Command checks"). A
command that fails a check is answered at once and never waits. A command that
passes issues as soon as none of the following holds, and until then it waits
at the head and holds back every command behind it.

#. An earlier unfinished command writes a region that the command reads (read
   after write), reads a region that it writes (write after read), or writes a
   region that it writes (write after write). A DOT does not wait for write
   after write against the results of an earlier DOT, because the in-order
   result queue writes results in issue order.
#. For a FILL or a DRAIN, a running DOT reads a region that the FILL or DRAIN
   touches.
#. For a FILL, another FILL is active, or a fill packet discard is pending or
   active. For a DRAIN, another DRAIN is active.
#. For a DOT, the starvation guard is holding DOTs, or the result queue cannot
   take the DOT's results.
#. A BIST has been started and has not yet ended.

A command is unfinished from its issue until its response is produced. A DOT
is running from its issue until its last operand read. The regions that a
command touches are these.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - command
     - reads
     - writes
   * - DOT
     - the A rows, the B rows in each of the ``LANES`` B banks, the A scale
       words in scale bank 0 and the B scale words in scale bank 1
     - the result words in the result bank
   * - FILL
     - none
     - the rows or words that its count covers, in one bank or a bank pair
   * - DRAIN
     - the rows or words that its count covers, in one bank or a bank pair
     - none

The FILL and DRAIN ranges follow from the beat layouts in "dpc_cluster
interface", section "Streams". These rules give every command the memory
contents that it would see if the commands ran one at a time in the order of
acceptance.

At most one FILL and one DRAIN are active at a time. A FILL is active from its
issue until its last beat has been written or discarded, and a DRAIN from its
issue until its last beat has been sent.

Rule 2 keeps the streams out of the regions that running DOTs read, but a
stream can still share a bank with the operand reads of other regions, and
operand reads win that bank every cycle. The starvation guard therefore counts
the consecutive cycles in which an active FILL or DRAIN is denied its bank.
When the count reaches 16, the next DOT waits at issue until that beat's access
is made, and the count restarts.

DOTs that pass these checks issue back to back, with the first read of each in
the cycle after the last read of the one before.

Clocks
------

=============  ==========================================  ===========
clock          func                                        shift
=============  ==========================================  ===========
``core_clk``   909 ps                                      10 ns
``reg_clk``    5.0 ns, asynchronous to ``core_clk``        10 ns
=============  ==========================================  ===========

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks. Timing
holds at the SS corner (0.63 V, 100 C) and at the FF corner with 5% OCV. In
shift mode both clocks come from the same tester edge and are timed together.

All core logic runs on ``core_clk``. Only the requester side of the register
port runs on ``reg_clk``. The register access crosses by a toggle handshake.
The ``reg_clk`` side stores the address, write flag and write data of a new
request in hold registers and flips a request toggle. The ``core_clk`` side
synchronizes the toggle through two flops (``dpc_sync``), performs the access
on a change using the held fields, stores the read data in a hold register and
flips an acknowledge toggle. The ``reg_clk`` side synchronizes that toggle
through two flops and raises ``reg_ack`` with the held read data. The held
fields are a qualified crossing, since they are stable for the whole
handshake. Every path between the two clocks, and every path from a reset pin
to its synchronizer, is limited to one ``core_clk`` period (909 ps), so the
held fields have settled long before the toggle passes its two stages.

Resets
------

Every flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. Each reset pin enters its domain through
``dpc_reset_sync``, two flops that give the active-high reset of the domain.
The synchronized reset rises at the second or third rising clock edge after the
pin falls and falls at the second or third edge after the pin rises. With
``test_mode`` at 1 the synchronizer is bypassed and the reset follows the pin
directly, so that scan controls it.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - pin
     - synchronized into
     - clears
   * - ``core_rst_n``
     - ``core_clk``
     - the command queue, sequencer, engines, lanes, result queues, BIST
       controller, registers and counters, and the check pair registers (to
       01), which is all core logic except the core-side crossing flops of
       the register port
   * - ``reg_rst_n``
     - ``reg_clk``, and a copy into ``core_clk``
     - the ``reg_clk`` side of the register port, and through the copy the
       core-side crossing flops (request synchronizer, request seen,
       acknowledge toggle and read data hold)

While a domain is in reset its ports accept and offer nothing. Each ready and
valid output is its register ANDed with the inverse of the synchronized reset
of its domain, so it falls in the first cycle of the reset.

A core reset alone stops every command. Commands in flight are abandoned
without a response, and each word that they would have written holds either
its old or its new content. A BIST cut short by the reset leaves the contents
of every bank unknown. The core-side crossing flops keep their state, so a
register access that the core had already performed is still acknowledged
with its data. An access not yet performed waits and is performed after the
core leaves reset, on the registers' reset values.

A reg reset alone clears both sides of the register handshake in the same
interval, so no request or acknowledge appears afterwards that was not
presented after the reset. The core keeps computing, and the registers keep
their values because they are core logic.

The outcome of each reset at the ports is given in "dpc_cluster interface",
section "Resets".

Minimum length
~~~~~~~~~~~~~~

Each reset pin must be held low for at least 32 ``core_clk`` cycles and at
least 6 ``reg_clk`` cycles, which is 30 ns with the functional clocks and
320 ns in shift mode.

A reset takes effect up to three cycles of a domain after the pin falls, and
every flop is cleared at the first edge after that. A reg reset must clear both
ends of the toggle crossing in overlapping intervals, because a side that
leaves reset while the other still holds an old toggle sees a phantom request
or acknowledge. With six ``reg_clk`` cycles, the synchronized reset of the
``reg_clk`` side and its copy in ``core_clk`` are high together for at least
three ``reg_clk`` cycles (15 ns) whatever the phase of the clocks, so each
side leaves reset only after the other side's toggle has been cleared. The 32
``core_clk`` cycles cover the core synchronizer with a wide margin. The same
two figures apply to both pins, so that one reset sequence serves both. In
shift mode, where both clocks run at 10 ns, the core figure is the longer.

Modes
-----

=======  =============  ===========  =========================================
mode     ``test_mode``  ``scan_en``  use
=======  =============  ===========  =========================================
func     0              0            functional operation at the clocks above
shift    1              1            scan shift at 100 MHz on both clocks
=======  =============  ===========  =========================================

``test_mode`` is static. In shift the functional ports are timed with 3.0 ns
budgets. Capture runs at the shift clock with ``scan_en`` at 0 and
``test_mode`` at 1.

Clock gating
------------

Each bank has its own clock gate (``dpc_clock_gate`` around the ASAP7 cell
``ICGx1_ASAP7_75t_R``) on the macro clock and on the bank-port registers. Its
enable is an access of the bank in that cycle. Each lane has its own clock gate
on its data registers, enabled by a valid beat. The valid and flag pipelines of
the lanes stay on the free-running clock. Every gate takes ``scan_en`` as its
test enable, so all gated flops shift in scan.

Scan
----

The design is full scan, with eight chains from ``scan_in[i]`` to
``scan_out[i]``, balanced to within one flop. The chains are stitched by
location after the first global placement, which keeps the scan wires short.
In the RTL ``scan_out`` is tied to 0. The ``reg_clk`` flops sit at the tail of
one chain, behind a lockup latch that is transparent while ``core_clk`` is
low, so that the chain crosses from ``core_clk`` to ``reg_clk`` without a hold
race. No chain ends on the first stage of a synchronizer, to avoid driving a
port from a flop that can go metastable in function. The macros are not on
the chains and are tested by the memory BIST.

Memory BIST
-----------

``dpc_mbist`` runs March C- on all ten macros in parallel.

::

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The data background is an all-zeros word for 0 and an all-ones word for 1, and
the scale banks use its low 32 bits. Each read is compared in the cycle after
it, and a mismatch sets the fail bit of that bank. The test makes 2,560
accesses on each macro, one a cycle, and leaves every word of every bank at 0.

A write of CONTROL bit 0 starts the BIST. Issue stops in the same core cycle
and the controller waits. It takes all bank ports when every issued command
has finished, including the result writes still in the queue. After the test
it releases the ports, records the result in BIST_RESULT and issue resumes.
Nothing leaves the command queue from the start to the end, not even a command
that would be rejected. A start written while a BIST is waiting or testing is
ignored. An active FILL or DRAIN must complete before the test begins, so the
streams must finish their packets.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.4:1 (width to height) at 54% utilization,
counting the standard cells and the macros. The plan's cell area is about
7,000 um2 and the ten macros take 6,320 um2 (eight of 16.72 x 42.0 um and two
of 8.36 x 42.0 um). The area is then (7,000 + 6,320) / 0.54, about
24,700 um2, with the width 1.4 times the height.

The trial synthesis gave 47,672 standard cells with four lanes (6,300 um2 of
cells before scan), far from the plan's split between units but near its
total:

====================================  ===================  ==============
unit                                  plan (instances)     synthesized
====================================  ===================  ==============
lanes                                 30,000 (7,500 each)  19,560
normalization and result queue        4,000                14,756
crossbar and bank ports               5,000                7,197
address generators                    3,000                209
control and register port             6,000                5,862
total before buffering                48,000               47,672
====================================  ===================  ==============

Each normalization slice holds the extended running sum and its rounding, and
the result queue holds eight descriptors, so normalization is larger and the
lanes smaller than planned. Four lanes place at about 52,000 instances, the
nearest of three, four and five lanes to 50,000, so ``LANES`` is 4.

At that cell area a 1.4:1 outline at 54% would be narrower than the macro row.
The outline is therefore the least 1.4:1 rectangle that holds the row with its
core margins:

====================================  ===================
outline                               value
====================================  ===================
width                                 186.354 um
height                                133.110 um
die area                              24,806 um2
utilization at the floorplan          52.6%
utilization placed, before the tree   55.7%
====================================  ===================

The outline was fixed at RTL freeze and never grows.

The macro row is about 182 um long (section `Macro row and channels`_), so
the width can never fall below that length and its edge margins, whatever the
cell area.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

From north to south the data flows from the streams into the banks, through
the crossbar to the lanes, and back as results. The ten macros stand in one
row along the north edge, unrotated, as five mirrored pairs. In each pair the
western macro is MY and the eastern R0, so that their pin edges (west in R0)
face a shared channel. The channels hold no standard-cell rows.

=====  ================================  =======
pair   macros from west                  channel
=====  ================================  =======
1      element banks 0, 1                7.0 um
2      element banks 2, 3                7.0 um
3      scale banks 0, 1 (banks 8, 9)     3.5 um
4      element banks 4, 5                7.0 um
5      element banks 6, 7                7.0 um
=====  ================================  =======

An element channel carries the 278 pins of its two macros (64 read data, 64
write data, 8 address, write enable, chip enable and clock, for each) south
to the bank-port band. The vertical layers M3, M5 and M7 give about 64 tracks
per micron, so a 7 um channel has about 450 tracks for 278 pins (62%) and the
3.5 um scale channel about 225 tracks for 150 pins (67%). The row is
8 x 16.72 + 2 x 8.36 + 4 x 7.0 + 3.5 = 182 um long.

Each macro's clock pin sits 38 to 42 um up its channel, where no buffer can
stand. The macro clock is therefore driven from its bank's clock gate at the
channel mouth and routed on M7, because on M5 its slew would reach about
55 ps against the 60 ps clock-pin limit of ASAP7.

Placement regions
~~~~~~~~~~~~~~~~~

The bank-port band lies directly under the macro row. It holds the bank
ports, the crossbar, the drain read multiplexer and the fill and drain
engines, with the address generators at its west end. Under the band the
lanes stand side by side in placement regions, lane 0 west of the keep-out and
the other lanes east of it, so that lanes 0 and 1 flank the thermal monitor.
The normalization slices sit under their lanes, and the result queue under
the middle lanes. The command receiver, sequencer, registers, register-port
crossing and BIST controller form a column on the west edge beside their pins.

The pins are placed by interface on the sides given in the integration notes
(section "Pins"). The command link and register port are on the west edge
beside the control column, the streams on the north edge above the macro row,
and the clock and test ports on the south edge. The stream wires cross the
macros on M5 to M7, which the macros leave free.

Keep-out
~~~~~~~~

The chip places its process and thermal monitor where the lanes run hottest.
The keep-out for it is a square of 0.12 times the outline width on a side,
centered one third of the width from the west edge at mid-height. In the
planned outline it is about 22.3 um wide and centered about 62 um from the
west edge and 66.4 um from the south edge. It holds no cells, no shapes on M1 to M7
and no power straps below M8. M8 and M9 cross it. A ring 6 um wide around the
keep-out is limited to half placement density, to lower the current where the
lower straps stop. Clock buffers and clock gates stay out of that ring.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The supply enters from bumps on a 50 um array over the block, VDD and VSS
alternating by row and by column, with the first bump, a VDD bump, 25 um from
the south-west corner in both directions. The planned outline holds twelve
bumps, six of each rail. Each rail's bumps form a diagonal lattice with a
spacing of about 71 um, and no point of the outline is farther than about
80 um from a bump of either rail (the corners are the farthest). Each bump is
modeled as feed points on the M9 straps under a 16 um pad.

The grid has M1 and M2 rails, dense vertical M5 and M7 straps and horizontal
M6 straps over the lanes and the bank-port band, and full M8 and M9 meshes
over the whole block with wide straps. On M8 and M9 the two rails interleave at
a pitch well under the pad size, so that every pad lands on straps of its own
rail. The M1 to M7 straps stop at the keep-out edge, and an M6 and M7 ring
around it joins their ends to the M8 and M9 straps that cross it. The macros'
M4 supply pins connect to M5 straps. Signals use M1 to M7 only. The strap
pitches and widths are sized by a static IR run on the trial placement.

Clock structure
~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the south edge. One trunk runs north to
the middle of the lanes and branches to the control column, to each lane's
clock gate, to the bank-port band and to the result logic. The registers on
port paths, in the west column and in the bank-port band, hang at one tree
depth on matched branches, as derived in section `Budgets`_.
``reg_clk`` enters on the west edge and drives only the ``reg_clk`` side of the
register port in the control column.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - budget
     - value
     - basis
   * - clock period
     - 909 ps at SS, 0.63 V, 100 C
     - 1.1 GHz core clock
   * - logic per stage
     - about 710 ps
     - derived below
   * - SRAM read to crossbar register
     - about 570 ps after the access (estimate)
     - derived below
   * - static IR drop, each rail
     - 2.4% at the power virus (16.8 mV)
     - 3% at 1.25 times the power virus
   * - drop at clock buffers and gates
     - 1.6% at the power virus (11.2 mV)
     - 2% at 1.25 times the power virus
   * - core clock skew
     - 80 ps
     - limit of this specification
   * - port register spread
     - within 30 ps of the common mean, at SS and FF
     - sign-off holds port registers to 45 ps
   * - SLVT cells
     - at most 35%
     - limit of this specification
   * - macro power for IR
     - 3.0 mW each 256x64, 1.5 mW each 256x32
     - every macro accessed every cycle
   * - workload power
     - about 85 mW (estimate)
     - replaced by the first power run

Stage budget. From the 909 ps period the setup uncertainty (27 ps) and the
scan flop's clock-to-output (95 ps) and setup (40 ps) at SS are taken, which
leaves 747 ps. With the 5% data derate the logic of one stage gets
747 / 1.05, about 710 ps.

SRAM path. The macro's clock-to-output of 218 ps comes from a typical-only
model and is derated by 10% to 240 ps. The crossbar register then leaves
(909 - 27 - 40 - 240) / 1.05, about 570 ps, for the 8-to-1 multiplexer and up
to 90 um of wire from the channel mouth. This figure rests on the typical-only
model and is an estimate.

IR drop. The power virus is the testbench's workload run (``+test=workload``),
in which all four lanes compute on random data while both streams move. The
element banks that the lanes read are accessed in nearly every cycle of it,
the fill, drain and scale banks less often, so its power with each macro held
at least at its figure below is the load of the IR budget. Static drop scales with the current, so 3%
at 1.25 times the power virus is 2.4% at its own power, which is 16.8 mV of the
0.70 V nominal supply. The clock buffers and gates may drop 2% at 1.25 times,
which is 1.6% (11.2 mV) at the power virus. Clock cells stand in every part of
the block, so the grid is designed to 1.6% everywhere and the 2.4% limit
follows. At about 85 mW and 0.70 V each rail carries about 121 mA, about 20 mA
for each of its six bumps, over about 0.025 mm2, which is 3.4 W/mm2.

Skew. The port registers form two groups far apart, about 150 on the command
link in the west column and about 300 on the streams in the bank-port band.
Sign-off holds every port register within 45 ps of their common mean. If the
two groups were 80 ps apart, which the skew limit allows, the mean would lie
53 ps from the command group. The tree therefore hangs them at one depth on
matched branches, within 30 ps of their common mean at SS and at FF, which
leaves 15 ps for extraction and OCV.

Macro power. Both macro timing views charge 1.345 pJ on each clock edge, which
is 2.96 mW at an access every cycle, and the IR analysis adds its own figure on
top. The analysis therefore adds 0.1 mW to each 256x64 and 1.5 mW to each
256x32, so that every macro draws at least its figure and none draws its own
power twice. In the IR analysis the ten macros then draw about 33 mW. A bank
that the measured window of the workload does not access in every cycle can
still fall below its figure, so the IR run at 1.25 times raises each macro to
at least its figure before the factor, and fails on a macro whose figure or
power is missing.
