Autonoe-PRE specification
=========================

Autonoe-PRE estimates the channel pulse response of one carrier from live
traffic. It captures bursts of the equalizer's input samples together with the
equalizer's sliced 16QAM decisions, correlates the samples with the conjugate
decisions over 64 tap delays (-16 to +47) for the four polarization pairs, and
adds the results over 1 to 4,096 bursts. Firmware reads the estimate over APB,
uses it to track PMD, filtering and PDL, and seeds the equalizer from it. The
block is one flat ASAP7 macro clocked at 1.0625 GHz, with eight SRAMs and
about 47,500 placed cells. The plan asked for about 50,000, and the figure is
that of the trial placement at six taps a pass (see Sizing parameter). The DSP
carries two instances, one for each carrier.

What is seen at the ports and in the registers is specified in the
Autonoe-PRE interface. This page describes the structure behind it, with its
floorplan and clocking, and derives the main sizes and margins. The SRAMs are
fakeram models with typical-only timing and no real layout, and every figure
that rests on them is marked as an estimate.

Data flow
---------

A burst passes through the block in four steps.

#. The capture unit raises ``eq_request`` while one of its two buffer pairs is
   free. The equalizer answers with a one-cycle ``eq_grant`` and sends the
   burst's sample and decision streams, which are written into the free
   sample buffer and decision buffer.
#. When both streams are complete, the sequencer hands the buffer pair to the
   correlation array. The array runs one pass for each group of six taps. It
   reads one sample word each cycle and the decision words as it needs them.
#. After each pass the bank writer doubles every pass result, subtracts the
   burst's bias term and adds the difference into the active set of the four
   tap banks, with saturation.
#. After the last bank write of an accumulation the sequencer swaps the active
   and frozen sets and sets ``STATUS.FROZEN_FULL``, which can raise ``irq``.
   You read the frozen set over APB and then clear the flag.

Capture of the next burst overlaps correlation of the current one, and the
bank writer works on one pass while the array runs the next.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Contents
   * - Capture
     - ``capture``
     - Request and grant, the 323 stream input registers (256 sample bits,
       64 decision bits, two valid bits and the grant), the 8-lane decision
       rotator with its one-beat carry register, the registered buffer word,
       buffer writes, and the sample and code sums of each buffer pair
   * - Sequencer
     - ``sequencer``
     - Buffer ownership, pass and address schedule, burst count, set swap,
       hold mode and run control
   * - Correlation array
     - ``correlator``
     - Sample word register and the four-slot decision window, operand
       stage, 192 complex code products (8 symbol positions, 6 taps,
       4 pairs), 48 reduction trees over the 8 positions and 48 pass
       accumulators of 20 bits (6 taps, 4 pairs, real and imaginary part)
   * - Bias
     - ``bias_unit``
     - One digit-serial multiplier shared by the 16 real products of a burst
       (4 pairs, 2 parts, 2 terms), the constant part of the products, the
       shift with round-half-up, and the bias terms of each buffer pair
   * - Bank writer
     - ``bank_writer``
     - Result registers with their burst's tags, a one-hot tap select, and
       four lanes, one for each bank, with bias subtraction,
       read-modify-write of the bank and the sticky overflow flags
   * - Saturating adder
     - ``saturating_adder``
     - 32-bit signed add with clamp and overflow output, two in each lane
       (one for each part)
   * - Register file
     - ``registers``
     - Configuration, status, interrupt and tap read port, all on ``clk``
   * - APB bridge
     - ``apb_bridge``
     - APB slave on ``apb_pclk``, four-phase handshake to the register file,
       interrupt and core-in-reset synchronizers
   * - Wrappers
     - ``sram_64x256``, ``sram_128x64``, ``clock_gate``, ``synchronizer``
     - The only modules that name kit cells or macros

The top level is ``autonoe_pre``.

Arithmetic
----------

All quantities are two's complement unless they are marked unsigned.

The array multiplies by the decision code, not by the level. A code
:math:`c` (0 to 3) stands for the level :math:`2c - 3`, so for a sample
:math:`s = s_I + j s_Q` and a decision :math:`d` with codes :math:`c_I` and
:math:`c_Q`

.. math::

   \mathrm{Re}\left(s \, \overline{d}\right) = 2 \left(s_I c_I + s_Q c_Q\right) - 3 \left(s_I + s_Q\right)

   \mathrm{Im}\left(s \, \overline{d}\right) = 2 \left(s_Q c_I + s_I (3 - c_Q)\right) - 3 \left(s_I + s_Q\right)

Every product in the brackets is a sample component :math:`x` times an
unsigned code of 0 to 3 (:math:`3 - c_Q` is one too), so it is 0, :math:`x`,
:math:`2x` or :math:`3x` and is never negated. The array sums only the
bracketed code products, and a pass accumulator ends a pass holding their sum
:math:`A` over the burst. The constant part is the same for every tap of a pair,
because every tap sums over the same 512 samples, and the bias unit takes it
into the bias term. For each part of pair (a, b) at tap k

.. math::

   r_{ab}(k) = \sum_n s_a(n) \, \overline{d_b(n - k)} - B = 2A - 3 \left(S_I + S_Q\right) - B = 2A - B'

with :math:`B` the bias term of the Autonoe-PRE interface, section Estimate,
and :math:`B' = B + 3 (S_I + S_Q)`, where :math:`S_I` and :math:`S_Q` are the
sample sums of polarization a. The bias unit forms :math:`B'` exactly. It
starts the sum of each part at :math:`512 \cdot 3 (S_I + S_Q) + 256`, adds
the two products of the sample and level sums that the part needs and shifts
right by nine, and a multiple of 512 passes the shift unchanged. The bank
writer adds :math:`2A - B'` into the tap accumulator.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Quantity
     - Bits
     - Derivation
   * - Sample component
     - 8
     - Input format, -128 to 127
   * - Decision code
     - 2, unsigned
     - 0 to 3, for the levels -3, -1, +1 and +3
   * - Code product
     - 10
     - 3 x -128 = -384 and 3 x 127 = 381 lie within -512 to 511
   * - Sum of a lane pair (two positions, four code products)
     - 12
     - At most 4 x 384 = 1,536 in magnitude
   * - Sum over the 8 positions
     - 14
     - 8 x 2 x 384 = 6,144
   * - Pass accumulator A
     - 20
     - 64 words x 6,144 = 393,216, below 2\ :sup:`19` = 524,288
   * - Sample sum, for each polarization and component
     - 17
     - 512 x -128 = -65,536
   * - Code sum, for each polarization and dimension
     - 11, unsigned
     - 512 x 3 = 1,536
   * - Level sum, twice the code sum less 1,536
     - 12
     - -1,536 to 1,536
   * - Product of the sample and level sums, each part
     - 29
     - 2 x 65,536 x 1,536 = 201,326,592, below 2\ :sup:`28`
   * - Part sum before the shift
     - 30
     - 201,326,592 + 512 x 393,216 + 256 = 402,653,440, below 2\ :sup:`29`
   * - Bias term B' after the shift
     - 21
     - 393,216 + 3 x 131,072 = 786,432, below 2\ :sup:`20`
   * - Value added, 2A - B'
     - 22
     - 2 x 393,216 + 786,432 = 1,572,864, below 2\ :sup:`21`
   * - Tap accumulator
     - 32
     - Saturating at -2\ :sup:`31` and 2\ :sup:`31` - 1

The sums cover burst symbols 0 to 511 only. Pair (a, b) uses the sample sums of
polarization a and the code sums of polarization b. The shift with
round-half-up is ``(v + 256) >>> 9`` on each signed part.

The bias unit has one multiplier of the 17-bit sample sum by a 5-bit signed
digit. It takes the 12-bit level sum in three digits of four bits, the top
one signed, and adds each digit product shifted by 0, 4 or 8 bits into the
part sum. With :math:`D_I` and :math:`D_Q` the level sums of polarization b,
the real part sums :math:`S_I D_I + S_Q D_Q` and the imaginary part
:math:`S_Q D_I - S_I D_Q`. The unit makes that minus sign on the level side,
and negates :math:`D_Q` before it takes the digits. A level sum lies between
-1,536 and 1,536, so its negation fits the same 12 bits. The sample sum is
never negated, because it reaches -65,536 when every sample is -128, and its
negation would not fit 17 bits.

The 16 real products of a burst take 48 cycles. The terms are stored 51
cycles after the first pass of the burst starts (53 in the speed grade), and
the first write-back of the burst uses them at cycle 73. The terms are kept for each buffer pair, and
the bank writer selects them by the pair that its result registers carry, so
the terms of a burst stay in place until its last write-back is done.

Legal traffic cannot saturate a tap accumulator within 4,096 bursts. Take one
dimension (I or Q) of the real part of pair (a, b) at tap k. Write ``c(n)``
for the decision level of polarization b at burst symbol n - k, ``C`` for the
sum of ``c(n)`` over the burst and ``D`` for the level sum. That dimension
adds ``sum(s(n) * (c(n) - D/512))`` to the result. With every ``s(n)`` between
-128 and 127 this is at most ``128 * sum(abs(c(n) - D/512))``, which is at most
``128 * (sum(abs(c(n) - C/512)) + abs(C - D))``. Levels between -3 and +3 lie
on average at most 3 from their mean, so the first sum is at most
512 x 3 = 1,536. C and D differ in at most 47 symbols (the largest tap) of at
most 6 each, 282 in all. One dimension then adds at most
128 x (1,536 + 282) = 232,704, and one part of a burst's result is at most
2 x 232,704 + 1 = 465,409, the 1 allowing for the rounding of the bias. The
imaginary part has the same bound. 4,096 bursts reach at most
1.91 x 10\ :sup:`9`, 11% below 2\ :sup:`31` - 1 = 2.147 x 10\ :sup:`9`.

The clamp and the sticky overflow flags are still built. No legal stimulus
reaches them, so they are verified in two ways. A formal proof in
``tests/formal/`` shows for every pair of 32-bit operands that
``saturating_adder`` returns the exact sum clamped to the 32-bit range and
sets its overflow output exactly when the clamp acts. The testbench's
``overflow`` run writes near-full values into the active set by a backdoor
write and checks the clamp, the flags, ``STATUS.OVERFLOW`` and the overflow
event at the block's ports (see Sign-off and verification). No coverage exclusion is needed.

Decision alignment
------------------

The decision stream of a burst starts with the first valid decision beat after
``eq_grant``. Stream symbol p (8 symbols a beat, lane 0 first) is the decision
for burst symbol p - 48 - D, where D is ``CONFIG.DELAY`` (0 to 1,023). The
capture unit drops the first D symbols, which are D div 8 whole beats (the
offset) and D mod 8 lanes (the rotation). It builds each buffer word from two
consecutive beats with the carry register and writes the next 576 symbols,
burst symbols -48 to 527, into words 0 to 71 of the decision buffer. A decision
stream is therefore ceil((D + 576) / 8) beats long, at most
ceil(1,599 / 8) = 200 beats. The sample stream is 64 beats, burst symbols 0 to
511 in words 0 to 63 of the sample buffer. Both fit well inside the 512 cycles
that the equalizer is given for a burst.

The rotated decision word is registered before it is written, and the code
sums are taken from that register, so the rotator and the adders do not share
a cycle. The code sums of a burst settle two cycles after its last beat, and
the capture unit hands the buffer pair to the sequencer only then.

Pass schedule
-------------

For sample symbol n and tap k the array uses decision buffer symbol
n - k + 48. With six taps a pass there are 11 passes, and pass p (0 to 10)
covers taps -16 + 6p to -11 + 6p. Each pass reads the 64 sample words once,
one a cycle. The 11 passes cover taps -16 to +49. Taps +48 and +49 of the last
pass lie outside the estimate, so the bank writer discards them and never
writes them.

The decisions that sample word w needs in pass p span 13 symbols (P + 7 for
P taps a pass), decision buffer symbols 8w + 59 - 6p to 8w + 71 - 6p. They lie
in two or three consecutive decision words, starting at word
w + floor((59 - 6p) / 8). Over a burst the kept taps use decision words 0 to
71.

Passes alternate direction. Even passes read the sample words from 0 up to 63
and odd passes from 63 down to 0, so each pass of a burst starts at the word
where the last one ended. The decision window is a register of four decision
words, filled one read ahead from the burst's decision buffer with at most one
read a cycle. A decision word goes into the slot given by its word address
modulo four plus an offset, and the offset moves by two slots with every
burst. At each change of pass the window already holds the words that the new
pass needs first, so only the first pass of a burst needs priming reads.

The last pass (pass 10) ascends and ends at sample word 63, while the first
pass of the next burst starts at word 0 and needs decision words 7 and 8 of
the next buffer pair. The sequencer reads these two words from the next
burst's decision buffer in the last two cycles of the current last pass. The
moved offset puts them into the two slots above the last word that the
current burst needs, where they overwrite only words that the discarded taps
use. The discarded taps take whatever their slots hold, which at word 0 of
the last pass includes the slot of word -1, a word that does not exist. No
buffer read is ever made for them, and their results never reach a bank.

A burst takes 64 cycles for each pass and 17 cycles more at its end.

.. list-table::
   :header-rows: 1

   * - End of a burst
     - Cycles
   * - From the last address register to the pass accumulator (stages 0 to 6)
     - 6
   * - Copy to the result registers
     - 1
   * - Last write-back (the four kept taps of the last pass)
     - 10
   * - Total
     - 17

At six taps a pass the last bank write of a burst therefore comes
11 x 64 + 17 = 721 cycles after the first cycle of its first pass, and tap
reads never delay it. The passes of the next burst start right after the last
pass of the current one, so with the equalizer granting at once the block
accepts a burst every 704 cycles (0.66 us, about 1.5 million bursts a
second).

The specification's limit stays a mean of 1,040 cycles between grants in
sustained traffic, and a burst must complete within that time. At six taps a
pass it completes with 319 cycles to spare. Note that four taps a pass with
this pipeline would take 16 x 64 + 17 = 1,041 cycles and miss the budget by
one cycle. That is one more reason, besides its size, that four taps a pass
is not built.

Pipeline
--------

The path from the address register to the pass accumulator takes six cycles,
one less than the seven that the plan allowed.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 0
     - The sequencer registers the buffer addresses and enables at the SRAM
       pins, with the window slot of each decision read and the base slot
       and lane offset of the sample word
   * - 1
     - The macros read
   * - 2
     - The sample word is registered beside the SRAM pins, and each decision
       word goes into its window slot
   * - 3
     - Operands: x and 3x of every sample component. The 13-symbol span is
       cut out of three window slots at the lane offset and decoded into
       one-hot code lines, with one copy for each sample polarization
   * - 4
     - The code lines select 0, x, 2x or 3x for every code product, and the
       four code products of each lane pair are added to 12 bits
   * - 5
     - The four lane-pair sums are added to 14 bits
   * - 6
     - Pass accumulator, a 20-bit add that loads instead at the first word of
       a pass
   * - After the pass
     - Copy into the result registers

The pass accumulator is the only one-cycle loop. Every other stage is a plain
register stage. Because a code product is only a selection among precomputed
multiples, stage 4 holds no negation and no multiplier. The two copies of the
code lines halve their fan-out into the products.

At the end of each pass the accumulators are copied into the bank writer's
result registers. These carry the tap base, set bit, first-burst flag,
last-burst flag and buffer pair of their burst, because the last write-back
of a burst overlaps the first pass of the next, and by then the sequencer has
moved on to the next buffer pair.

The write-back of a pass takes 2P + 2 = 14 steps on each bank, and the four
banks run in step. Tap i (0 to 5) of the pass is read in step 2i and written
back in step 2i + 3. In between, the old value and :math:`2A - B'` are
registered in step 2i + 1 and their saturating sum in step 2i + 2. The tap of
each step comes from a one-hot select register of each bank that shifts once
every two steps, so the selection of the 40-bit result is an AND-OR of six
inputs driven from flops. The first burst of an accumulation skips the reads
and adds to zero, but keeps the same schedule. Taps beyond +47 are neither
read nor written.

Each bank's single port is therefore busy for 12 cycles of a 64-cycle pass,
two for each tap, and free in the other 52, which serve tap reads. The bank
writer has priority. A tap read that meets a write-back waits for the next
free cycle of its bank, which is step 1, step 12 or the end of the write-back,
so it waits at most 2P - 2 = 10 cycles and never delays a bank write. Only
one APB access is outstanding at a time, so at most one tap read waits.

Memories
--------

All eight SRAMs are single-port fakeram macros of the ASAP7 platform.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - ``u_sample_buffer_0``, ``u_sample_buffer_1``
     - fakeram7_64x256
     - 33.25 x 46.80
     - 64 words of 8 symbols, both polarizations, I and Q
   * - ``u_decision_buffer_0``, ``u_decision_buffer_1``
     - fakeram7_128x64
     - 16.72 x 21.60
     - Words 0 to 71 of 128, each 8 decisions of both polarizations
   * - ``u_tap_bank_0`` to ``u_tap_bank_3``
     - fakeram7_128x64
     - 16.72 x 21.60
     - Word s x 64 + t holds tap t of set s as {im[31:0], re[31:0]}

Buffers with the same index form a buffer pair. Bank b holds pair b, with 0 for
X samples against X decisions, 1 for X against Y, 2 for Y against X and 3 for Y
against Y. Tap t is tap k = t - 16. A set swap toggles the set bit (address bit
6) of every bank. The first burst of an accumulation writes its results without
reading, so no clearing pass is needed. The sticky overflow flags are eight
flops, one for each bank and set.

The macro areas sum to 2 x 1,556.1 + 6 x 361.2 = 5,279 um\ :sup:`2` (estimate,
from the LEF abstracts).

Accumulation and hold mode
--------------------------

An accumulation is ``CONFIG.COUNT + 1`` bursts. After its last bank write the
sets swap, ``STATUS.FROZEN_FULL`` is set and ``STATUS.SWAP_COUNT`` increments.

At the clock edge of the swap ``STATUS.OVERFLOW`` changes to the flags of the
new frozen set, and ``STATUS.OVERFLOW_EVENT`` is set if any of them is set.
The register file takes the set that becomes frozen from the sequencer's tap
set select, which names the finished set during the swap cycle, and ORs that
set's four overflow flags. The last bank write of an accumulation comes at
least one cycle before its swap, and no later write goes to the finished set,
so the flags that the swap sees are the ones that ``STATUS.OVERFLOW`` shows
after it. A read of ``STATUS`` therefore never shows a nonzero ``OVERFLOW`` of
a new frozen set together with a clear event flag. A swap after which
``STATUS.OVERFLOW`` is zero leaves the event flag as it is, and a flag that an
earlier swap set stays set until you clear it.

With ``CONFIG.HOLD`` set, which is its reset value, a swap that falls due while
``STATUS.FROZEN_FULL`` is set waits until you clear the flag. The sequencer
starts the first pass of a new accumulation only if the previous accumulation
has swapped or the flag is clear, and it checks this before the pass starts.
Without this check the first pass of the next accumulation, which can start at
cycle 704 of the last burst and writes taps -16 to -11 without reading, could
overwrite a finished set while its swap is held. Captured bursts wait in the
two buffer pairs, and ``eq_request`` stays low once both are full, so no burst
is lost and the count stays exact. A flag clear and a due swap in the same
cycle clear the flag first and then swap.

A finished accumulation that waits for ``FROZEN_FULL`` to clear sets
``STATUS.OVERFLOW_EVENT`` when its swap runs, not when its last bank write
ends. A ``STATUS`` write with bit 8 set clears the event flag, and a swap that
sets it in the same cycle wins, as for ``FROZEN_FULL`` and ``STREAM_ERROR``,
so the flag ends set. The write that clears ``FROZEN_FULL`` lets a held swap
run in the same cycle. A ``STATUS`` write of 0x0000_0101 while a swap is held
therefore ends with ``FROZEN_FULL`` set, because every swap sets it, and with
``OVERFLOW_EVENT`` set only if the swapped set overflowed.

With ``CONFIG.HOLD`` clear the sets swap freely, and you compare
``STATUS.SWAP_COUNT`` before and after your reads. At a count of 1 a set then
stays frozen for about 704 cycles (0.66 us), while reading it takes 512 APB
reads of at least 60 ns (about 31 us), so hold mode is the normal setting.

Run control
-----------

``CONTROL.RUN`` is clear after a core reset, so the block requests no burst
until firmware has set the configuration and started it. Setting ``RUN``
while ``STATUS.BUSY`` is clear starts a new accumulation in the active set.
``CONFIG`` can be written only while ``STATUS.BUSY`` is clear. A write while
it is set ends with ``apb_pslverr`` and changes nothing, so the delay and count
never change during an accumulation. Clearing ``RUN`` lowers ``eq_request``. A
burst that was already granted is captured to its end, and then every buffered
burst and the partial accumulation are discarded. Passes already started
finish and write only the active set. The frozen set, its overflow flags,
``STATUS.FROZEN_FULL``, ``STATUS.OVERFLOW_EVENT`` and ``STATUS.SWAP_COUNT``
are kept. The first pass of the next accumulation starts at cycle 704 of the
last burst, about 23 cycles before the swap, and is tagged with the set that
is frozen until then. A stop in those cycles drops the swap, so the bank
writer writes nothing into the frozen set and leaves that set's overflow
flags as they are. A swap that is
held when ``RUN`` clears is dropped. Its finished set is discarded with the
rest, and the next run starts in the same active set.

The sequencer marks a swap due only while ``RUN`` is set, so an accumulation
whose last bank write comes after the stop never swaps, and its swap is
dropped like a held one. A stop also clears the sequencer's count of
accumulations that wait for their swap. After a stop in hold mode the next run
therefore starts at once in the set that is not frozen, even while
``STATUS.FROZEN_FULL`` is still set, because the discarded accumulation needs
no swap. The register rules are given in the Autonoe-PRE interface, section
Registers.

Only swaps set ``STATUS.OVERFLOW_EVENT``, so the run control decides which
accumulations can set it. Neither a held swap that a stop drops nor an
accumulation whose last bank write comes after ``RUN`` clears sets the flag,
also when a ``STATUS`` write comes in the same cycle.

Register file and interrupt
---------------------------

The register file holds ``CONTROL``, ``CONFIG``, ``STATUS`` and
``PARAMETERS`` on ``clk`` and executes the bridge's requests. Three status
flags can raise ``irq``, each with its own enable in ``CONTROL``.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Flag
     - Set by
     - Enable
   * - ``STATUS.FROZEN_FULL`` (bit 0)
     - Every swap
     - ``CONTROL.IRQ_SWAP`` (bit 1)
   * - ``STATUS.STREAM_ERROR`` (bit 1)
     - A dropped beat or an ignored grant
     - ``CONTROL.IRQ_ERROR`` (bit 2)
   * - ``STATUS.OVERFLOW_EVENT`` (bit 8)
     - Each swap after which ``STATUS.OVERFLOW`` is nonzero (see
       Accumulation and hold mode)
     - ``CONTROL.IRQ_OVERFLOW`` (bit 3)

A ``STATUS`` write of 1 to a flag's bit clears the flag. A set in the same
cycle wins over the clear, so the flag ends set. Every flag and enable has
the reset value 0.

The interrupt level register is set while (``FROZEN_FULL`` and ``IRQ_SWAP``)
or (``STREAM_ERROR`` and ``IRQ_ERROR``) or (``OVERFLOW_EVENT`` and
``IRQ_OVERFLOW``), and ``irq`` follows it through the two-flop synchronizer
into ``apb_pclk`` (see Clocks, modes and crossings). ``irq`` rises one to
three ``apb_pclk`` cycles after the cycle in which the level register sees a
flag and its enable both set.

The three enables sit with ``RUN`` behind the configuration clock gate, which
opens during a core reset and on every executed ``CONTROL`` or ``CONFIG``
write. Every executed ``CONTROL`` write writes all three, and a core reset
clears them. A ``CONTROL`` write that ends with ``apb_pslverr`` (one that
would set ``RUN`` while a stop is in progress) changes none of them.

``PARAMETERS.REVISION`` (bits 19:16) gives the design revision, 1, so
``PARAMETERS`` reads 0x0001_0B06 in all three configurations (see Sizing
parameter). Releases 1.5 and before read 0 there and have neither the event
flag nor its enable (see Changes after RTL freeze).

Resets
------

Both resets are synchronous, active low and registered at their pins. Each
domain can be reset alone at any time. The port-level rules, including the
outcome of every APB access near a core reset, are given in the Autonoe-PRE
interface, section Resets.

A core reset alone returns every core register to its reset value. ``RUN``
clears, the configuration returns to its reset value, and buffered bursts and
the partial accumulation are lost. ``STATUS.OVERFLOW_EVENT`` and the three
interrupt enables clear with the rest, whatever the traffic. The tap banks
keep their content, which is then not defined as an estimate. ``eq_request``
stays low during the reset and for 512 cycles after it, the longest time that the equalizer may take to
finish a burst granted before the reset. Beats in that time are dropped, so the
rest of an old burst is never captured as the start of a new one.

The register file's request detector leaves reset in the state "request
already seen", so a request raised before or during the reset is never
executed. The core-in-reset flag stays set for 48 ``clk`` cycles after the
reset ends. That is 48 x 0.941 = 45.2 ns, more than four ``apb_pclk`` periods,
so the bridge always samples it, however short the reset, and its aborted
request is low again before the core listens. While the bridge sees the
synchronized flag it raises no request and ends the waiting access with
``apb_pslverr`` itself. An access that starts within 48 ``clk`` cycles and
three ``apb_pclk`` cycles after the reset can still get the error, because
the flag is followed by up to two ``apb_pclk`` cycles through the two-flop
synchronizer and one for the access's registered inputs. At the functional
clocks that is 45.2 + 20 + 10 = 75.2 ns, within eight ``apb_pclk`` cycles.

An access that is waiting when the core reset starts therefore may end with
``apb_pslverr`` whether or not it was executed before the reset, and either
way it has no effect that lasts beyond the reset, so ``STATUS.OVERFLOW_EVENT`` and
``CONTROL.IRQ_OVERFLOW`` read 0 after it like every other flag and enable. An
access that starts within that window after the reset ends may end with
``apb_pslverr`` and is then not executed. One that completes
without the error was executed.

An APB reset alone resets the bridge and the interrupt synchronizer. The core
keeps its configuration and status, the event flag and the enables among
them, and goes on with its bursts. A core access that was in progress when the
APB reset came completes in the core and its response is lost, so a
``STATUS`` write of 0x0000_0100 that had reached the core clears the event
flag all the same. ``irq`` is low while the bridge is in reset and shows the
level register again within three ``apb_pclk`` cycles after it ends, so a
flag that is set and enabled raises ``irq`` again. An access in the first
``apb_pclk`` cycle after the APB reset ends is executed normally and reads
the flags and enables as they are. The four-phase handshake lets either side
be reset alone without a false acknowledge while ``clk`` runs at four to
twenty times the frequency of ``apb_pclk``, the range in which the interface
defines the outcome of an access near a reset.

Without a reset, the handshake works at any ratio of the two clock
frequencies. When a setup
phase arrives while the bridge still sees the acknowledge of the previous
access, it waits for the acknowledge to fall before it raises the request.
The acknowledge falls about 3.5 ``clk`` cycles after the request, and the
bridge waits only if it has not fallen within one ``apb_pclk`` cycle. At the
functional clocks it falls after about 4 ns, so the wait never happens. It
happens when ``clk`` runs at less than about three times the frequency of
``apb_pclk`` (a ``clk`` period over about 3 ns), and the access then takes a
few more cycles and has the same outcome.

Clocks, modes and crossings
---------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk``
     - 0.941 ns (1.0625 GHz)
     - 5.0 ns
     - Everything but the bridge
   * - ``apb_pclk``
     - 10.0 ns (100 MHz), asynchronous to ``clk``
     - 5.0 ns
     - APB bridge, interrupt and core-in-reset synchronizers

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks in both
modes. Mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` holds it at 1,
each with its own constraints.

Only the signals below cross between the clocks.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - Bridge request
     - ``apb_pclk``
     - ``clk``
     - Two-flop synchronizer, four-phase handshake
   * - Register file acknowledge
     - ``clk``
     - ``apb_pclk``
     - Two-flop synchronizer, four-phase handshake
   * - Address, write data, read data
     - Either
     - Either
     - Held stable from before the request until after the acknowledge
   * - Interrupt level
     - ``clk``
     - ``apb_pclk``
     - Two-flop synchronizer, whose last flop drives ``irq``
   * - Core-in-reset flag
     - ``clk``
     - ``apb_pclk``
     - Two-flop synchronizer

Each reset is synchronous to its own clock and stays in its own domain.

Scan and clock gating
---------------------

Every flop is an LVT scan flop (SDFH) without an asynchronous reset. There are
16 chains. Chain 15 holds the ``apb_pclk`` flops, and chains 0 to 14 share the
``clk`` flops evenly. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. No
chain ends on the first stage of a synchronizer, because that stage may be
metastable and must drive nothing but the second stage.

The SDFH flops have only an inverted output, so a chain inverts the data once
for every flop it passes. The platform's stock cell exclusions bar the scan
flops (SDF*) and clock gates (ICG*), and the SDFH Liberty has no test-cell
description. The flow therefore sets its own exclusion list, swaps plain flops
for SDFH flops by script and records the inversion of every chain.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with their test
enable tied to ``scan_en`` so that every gated clock runs during shift. They
gate the capture registers, every pipeline stage of the array, the pass
accumulators, the bank writer and the register file.

The chains are stitched on the placed design. The clk flops are cut into 15
strips of equal count from west to east, and within each strip the flops
behind one clock gate follow each other, so that a shift path joins
registers whose clocks come from one subtree.

Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall. The flow fixes it from the
synthesized netlist, and it is frozen at RTL freeze. Its core is sized so
that the cells of the scan-inserted netlist and the eight macros fill 46% of
it, with a margin of 1.08 um between core and outline.

The RTL is frozen at six taps a pass, and with it the outline below, which
the floorplan stage of the frozen netlist reports. Later RTL changes need a
reason from a report, a review or a failing test (see Changes after RTL
freeze).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (width x height)
     - 207.765 x 138.510 um
   * - Die area (die_area_um2)
     - 28,777.5 um\ :sup:`2`
   * - Core (width x height)
     - 205.362 x 136.350 um, 28,001.1 um\ :sup:`2`
   * - Cells with scan flops, macros
     - 7,601.3 um\ :sup:`2`, 5,279.1 um\ :sup:`2`
   * - Starting utilization
     - 46.00%
   * - Keep-out
     - 34.628 um square, from (173.137, 103.882) um

The tap bank column must fit between the south edge of the core and the
keep-out. If the outline that the 46% rule gives is too low for it, the flow
makes the outline taller, still at 1.5:1, and the core takes the full height
at the same area. The core is then narrower than the outline's shape, and the
room left over lies along the east edge. This fallback acts only while the
scan-inserted cells take less than about 7,230 um\ :sup:`2` (derived below).

The derivation below, from the trial synthesis of the six-tap netlist, is
kept because it shows why the fallback does not act. Its 6,970 um\ :sup:`2` of cells
become about 7,600 um\ :sup:`2` with the scan flops, at the
0.073 um\ :sup:`2` a flop that the scan flops added at four taps a pass. With
5,279 um\ :sup:`2` of macros the core area is
12,879 / 0.46 = 28,000 um\ :sup:`2`. A height H with width 1.5 H gives
H = sqrt(28,000 / 1.5) = 136.6 um. On whole rows the core is then about
205 x 136 um and the outline about 208 x 139 um (estimate). At six taps a
pass the fallback does not act, since about 7,600 um\ :sup:`2` of cells lie
above the 7,230 um\ :sup:`2` at which it would. The 46% rule alone sets the
outline, and core and outline keep the 1.5:1 shape.

A square keep-out for the die's thermal sensor and process monitor sits in the
northeast corner of the outline. Its side is a quarter of the outline height,
about 35 um (estimate). It holds no rows, cells or macros, and a routing
blockage covers M1 to M3 inside it. It takes about 1,130 um\ :sup:`2` of the
core, which raises the density of the rest from 46% to about 48%.

Data flows from west to east.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West column, south and north
     - ``u_sample_buffer_0`` (south) and ``u_sample_buffer_1`` (north), pins
       facing east, read buses near the middle
   * - West column, middle band
     - Capture input registers and rotator, beside the stream pins
   * - Second column, middle
     - ``u_decision_buffer_0`` (south) and ``u_decision_buffer_1`` (north),
       stacked 2.16 um apart, pins facing east, backs to the capture band
   * - Center
     - Correlation array, its 8 symbol lanes in rows fed from the west, tap
       and pair reductions toward the east
   * - East of the array
     - Pass accumulators, result registers, bias unit and bank writer
   * - East column, below the keep-out
     - ``u_tap_bank_0`` to ``u_tap_bank_3``, pins facing west, 4.32 um
       channels between them
   * - South, east of center
     - APB bridge and register file, beside the APB pins

The fakeram abstracts have their pins on the west edge in R0, with the read
bus at the south end. The orientations below follow from that. A macro is a
whole number of M4 pitches tall, and R180 and MY need origins half a pitch
apart, so a stacked R180 and MY pair can never have the pins of both macros
on the M4 tracks. Both decision buffers are therefore R180. The flow moves
each macro by up to 7 rows from its place to put its pins on track.

The decision buffers stand eight rows (2.16 um) apart, which keeps both on
the M4 tracks and is covered by their two halos. Abutted, the end pin of the
lower buffer lay 48 nm from the upper buffer's M4 obstruction, closer than
the M4 spacing, and the router could not clear that one violation.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Pin edge
   * - ``u_sample_buffer_0``, ``u_decision_buffer_0``,
       ``u_decision_buffer_1``
     - R180
     - East, read bus at the north end
   * - ``u_sample_buffer_1``
     - MY
     - East, read bus at the south end
   * - ``u_tap_bank_0`` to ``u_tap_bank_3``
     - R0
     - West

The sample buffers leave a gap of 88.56 - 47.88 = 40.68 um between them on
the built floorplan. The decision stack takes 2 x 21.6 + 2.16 = 45.36 um, from
46.44 to 91.80 um once both buffers are on their tracks, so it reaches 1.44 um
past the south buffer's top and 3.24 um past the north buffer's foot. Every
macro's pin edge faces an open channel except there, where the backs of the
decision buffers face the innermost read pins of both sample buffers, 29 pins
of the south buffer and 67 of the north one (counted from the abstract's pin
positions). The 8.1 um channel between the west column and the decision column
lets them escape north and south.

The channels between the tap banks are 16 rows (4.32 um) high, the first
whole number of rows over 4 um that keeps the next bank's pins on the M4
tracks. The first bank may sit up to 7 rows (1.89 um) above the core's edge
to put its own pins on track. The column therefore needs
4 x 21.6 + 3 x 4.32 + 1.89 = 101.25 um, and it fits in the roughly 103 um
below the keep-out of the estimated outline. Because the keep-out takes a
quarter of the outline height, the column fits from an outline height of
(101.25 + 1.08) / 0.75 = 136.44 um. On that outline the core is
(1.5 x 136.44 - 2.16) x (136.44 - 2.16) = 27,190 um\ :sup:`2`, which the 46%
rule gives for 0.46 x 27,190 - 5,279 = 7,230 um\ :sup:`2` of cells. Below
that cell area the fallback grows the outline.

The stream, handshake, clock and reset pins (326 in all) are on the west edge.
Placed beside the capture band of about 42.7 um they are about 0.13 um apart,
or 2.7 tracks of M4 each. The APB, interrupt and scan pins (117 in all) are on
the south edge. The flow places the macros by a script that finds them by
name, and the placement regions follow the module hierarchy.

Power grid
----------

The grid has followpin rails on M1 and M2, a mesh on M8 and M9, and via stacks
from the mesh down to the rails. Each SRAM gets M5 straps over its M4 supply
pins, joined up to the mesh. Apart from these short straps M3 to M7 carry no
power, and signals use M1 to M7. The block's supply pins, ``VDD`` and ``VSS``,
are its M9 straps.

The static drop must stay within 3% of the supply on each rail, with 3.0 mW
for each 64x256 SRAM and 1.5 mW for each 128x64 SRAM at full load, 15 mW in
all (estimate). The logic's power comes from the sign-off power check on the
workload's activity. The block is the project's only level, and its 3% is
measured from its own M9 supply pins, as the specification's limits state.
The drops of the block and of the DSP's grid add at the cells, so the
Autonoe-PRE integration notes hold the DSP's grid, up to the block's M9 pins,
to 3% less the block's static drop as the sign-off IR check measures it.

Spare cells
-----------

Every layout carries clusters of unused cells, so that the next change to
the function or the timing can be made in the metal layers alone. A change
of that kind reconnects spare cells that already sit in the rows, on the
power grid and, for the flops, on the clock tree. The plan below is made for
the kinds of change that a block like this one takes after tape-out, not for
any one change.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Kind of change
     - Cells it takes
   * - A new register bit with its read path and an interrupt or enable
       term (the pattern of the overflow event)
     - One scan flop, two gates for its set and clear terms (AOI or OAI,
       NAND), one gate into the read multiplexer (NAND or AOI), and one
       NOR and an inverter for the interrupt term
   * - A changed control or status term
     - Two or three of NAND, NOR, inverter and XOR (an equality or a
       changed polarity)
   * - A hold or drive repair on a new path
     - One or two buffers, a weak one for delay and a strong one for a
       longer wire

One cluster holds what one register bit with its terms, one changed term and
one repair need together, and a second flop. NAND and NOR serve each other's
place with the inverters. A change the size of the overflow event (two
register bits, three read terms and an interrupt term, 10 to 12 gates) takes
two neighbouring clusters, and the strong buffer drives the longer wire to
the second.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 42

   * - Kind
     - Cell
     - Count
     - Inputs tied to
   * - flop
     - ``SDFHx1_ASAP7_75t_L``, the design's scan flop
     - 2
     - low (D), ``scan_en`` (SE, SI until stitched)
   * - nand2
     - ``NAND2x1_ASAP7_75t_R``
     - 3
     - high
   * - nor2
     - ``NOR2x1_ASAP7_75t_R``
     - 3
     - low
   * - inv
     - ``INVx2_ASAP7_75t_R``
     - 3
     - low
   * - aoi21
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - high
   * - oai21
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - low
   * - xor2
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - low
   * - buf2, buf4
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 1 each
     - low
   * - tie_high, tie_low
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - the cluster's own tie nets

A cluster has 18 cells and 2.10 um\ :sup:`2` of area. The gates are RVT,
like most of the logic that such a change joins, and the flops are the LVT
scan flops of every register. Each gate's inputs sit on its cluster's tie
cells and its output is open, so a spare gate switches never. The tie-high
net takes the NAND and AOI inputs and the tie-low net the rest, 9 and 18
pins, which keeps both nets short.

Distance to a cluster
~~~~~~~~~~~~~~~~~~~~~

A new path runs from a register out to a spare gate and back to a register
that the same cluster reaches. Each leg is at most the distance from a
register to the farthest cell of the cluster, and the router may lengthen it
by a tenth. The path may spend a tenth of the speed grade's register stage on
its two legs, 577 / 10 = 58 ps at SS, and leave the rest to the spare gates
and to the logic it joins. At SS the scan flop's QN slows by 5.1 ps for each
fF of load and a spare NAND2x1 by 6.4 ps, and a signal wire has 0.173 fF and
32.3 ohm a micron. Two routed legs of L um then cost

- 0.173 L x 5.1 ps out of the flop and 0.173 L x 6.4 ps out of the spare
  gate, 1.99 L ps,
- 2 x 0.5 x 32.3 ohm x 0.173 fF x L\ :sup:`2`, 0.0056 L\ :sup:`2` ps of wire
  resistance,

which stays within 58 ps up to L = 27 um. With the tenth for detours, every
register must lie within 24 um (Manhattan, centre to centre) of every cell of
at least one cluster. The slew at the far end stays far below the cells'
320 ps limit. A register whose nearest cluster is farther away, or a path to
a register that another cluster reaches, takes the cluster's strong buffer
for its longer leg.

Where the clusters go
~~~~~~~~~~~~~~~~~~~~~

The spare stage runs after placement and finds its sites by query. Candidate
sites lie on a 4 um grid over the core, on a row, 3 um or more from every
macro (beyond the 1.08 um halo and the pin escape of the channels), and in a
10 um bin whose cells fill at most 80% of its row area, so that a crowded bin
in the array gets no cluster where it has no room. The keep-out has no rows
and takes none. The stage then chooses sites greedily, each time the one
that reaches the most registers not yet reached, until every register is
reached, and stops with the list of registers that no site reaches if any
are left. It counts reach to 20 um, 4 um short of the 24 um, and lays each
cluster out as a block of three rows at its site. It then legalizes the
spare cells alone, with every other cell locked, into the nearest free sites,
and stops if that moves any cell more than 4 um from its site.

The compact outline's staggered tap banks leave a pocket of bank writer
registers that no site of the 4 um grid reaches, and at its 62% starting
utilization legalization moved a cluster 5.2 um. Its candidate sites
therefore lie on a 2 um grid, in 5 um bins at most 70% full. At 60% a
thousand registers lie beyond every site, and 10 um bins at 70% left a
packed corner in a bin where legalization moved a cell 4.8 um. The spare
cell record gives these trials.

The greedy cover follows the registers, so the clusters follow the data
flow: a line along the capture band and the decision column, a grid over the
array's pipeline and reduction rows, and a band through the accumulators,
the bank writer, the bias unit and the register file. The macros' own area,
the channels between the tap banks and the keep-out hold none.

Clock and scan
~~~~~~~~~~~~~~

Each spare flop's clock pin is on the ``clk`` port's own net before the clock
tree is built, so the tree builder makes it a sink of the free clock, like
the registers that no clock gate serves. A metal-only change that uses it
therefore touches no clock net. Its SE and SI pins start on the nearest
``scan_en`` net, and the stitch stage puts it in the chain of its place, in
the group of ungated flops, so chains of the core clock grow by about four
flops each (see Scan and clock gating). A spare flop shifts like every other
and captures 0 from its tie in functional mode. The stitch stage takes a
synchronizer's two stages as one unit, so a spare flop never follows a first
stage, whose output drives its second stage alone.

No spare flop sits on ``apb_pclk``. The bridge's 80 flops carry only the APB
protocol and the crossing, and every register, status bit and interrupt term
lies in the register file on ``clk``, where the clusters are.

Protection in the flow
~~~~~~~~~~~~~~~~~~~~~~

The spare stage writes every spare cell locked in place, and the gates and
tie cells and both tie nets dont_touch. The flops get dont_touch right after
the clock tree is built, since the tree builder takes no dont_touch sink.
Every later legalization keeps locked cells in place, repair neither sizes
nor removes nor reuses a dont_touch cell, and the post-route ECO stage
unlocks only the cells that it locked itself. The stage also writes the
spare cell table (instance, kind, cell, place, cluster and tie net, then
the revision ties with the net that each drives), which the hand-off views
carry.

A later metal-only change keeps every instance of the base, fill and spares
included, with its cell, place and orientation, and adds none. It uses a
spare buffer for any hold or drive repair. The clock tree keeps its sinks,
since the spare flops already are sinks. The change touches the cell pins on
M1 through V1 and routes on M2 to M7, and the base layers below M1 stay as
they are. No new wire may cross the keep-out on M1 to M3. Its frozen check
compares instances by name, cell and place, and the clock sinks as a set.

Revision ties
~~~~~~~~~~~~~

``PARAMETERS.REVISION`` comes from the wrapper ``revision_ties``, which holds a
tie-high and a tie-low cell for each of the four bits and connects the one
that the revision selects (1: bit 0 high, bits 1 to 3 low). The other cell
of each pair drives an open net. A metal-only change can then set any
revision by moving the load pins of a bit from one cell of its pair to the
other. Synthesis keeps the wrapper's cells as they are (dont_touch on the
instance), and the spare stage moves all eight beside the register file's
read data flops of bits 16 to 19 and locks them there. The equivalence proofs
take each tie cell's constant as the RTL's constant.

Cost
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Goal
     - Derivation
   * - Spare cell area
     - at most 2% of the standard-cell area
     - About 45 clusters of 2.10 um\ :sup:`2` are about 95 um\ :sup:`2`,
       1.2% of about 8,000 um\ :sup:`2`
   * - Power of the spare flops
     - at most 0.3 mW at TT
     - About 90 flops on the free clock. A scan flop's clock pin takes
       about 0.6 to 0.9 fJ a cycle inside the cell and 0.24 fJ for its
       0.49 fF, and its leaf wire about 0.5 fJ, about 1.5 fJ in all, so
       0.14 mW at 1.0625 GHz and 0.17 mW at 1.25 GHz, with room for the
       tree buffers that they add
   * - Density and overflow
     - zero overflow at global route, as before
     - The clusters avoid crowded bins and add about 1.2% of cell area
   * - Placed cells
     - reported with and without the spares
     - The spares, about 800 cells, are no part of the function, so the
       count set against about 50,000 placed cells leaves them out

Compact outline
---------------

The compact derivative, ``autonoe_pre_compact``, is the same netlist in three
quarters of the outline. Release 1.0 routes globally at 15% of the routing
resources and has +32.1 ps of setup slack at SS, and the DSP carries two
instances, so the chip's floorplan takes the area back. The RTL, the clocks,
modes and port budgets, the IR, SLVT, layer and overflow targets and the
testbench stay as they are. The flow builds either outline from the same
scripts. ``make VARIANT=compact`` chooses the derivative's settings, which
replace those of release 1.0 listed in ``flow/compact.mk``, and builds into
``build/autonoe_pre_compact/``.

Outline and core
~~~~~~~~~~~~~~~~

The die area may be at most 21,583 um\ :sup:`2`, three quarters of release
1.0's 28,777.5 um\ :sup:`2`. At 1.5:1 that allows a height of
sqrt(21,583 / 1.5) = 119.95 um. Less the 1.08 um margin on both sides it
leaves 117.79 um, which holds 436 rows of 0.27 um. The flow takes the
largest outline of whole rows and whole sites within the area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact
     - Release 1.0
   * - Die (width x height)
     - 179.820 x 119.880 um
     - 207.765 x 138.510 um
   * - Die area (die_area_um2)
     - 21,556.8 um\ :sup:`2`
     - 28,777.5 um\ :sup:`2`
   * - Core (width x height)
     - 177.660 x 117.720 um, 20,914.1 um\ :sup:`2`
     - 205.362 x 136.350 um, 28,001.1 um\ :sup:`2`
   * - Starting utilization
     - 61.59%
     - 46.00%
   * - Keep-out
     - 34.628 um square, from (145.192, 85.252) um
     - 34.628 um square, from (173.137, 103.882) um

The keep-out keeps release 1.0's size, because the thermal sensor and the
process monitor keep theirs, so it is no longer a quarter of the outline
height. It takes 33.548 x 33.548 = 1,125.5 um\ :sup:`2` of the core, and the
cells and macros fill 12,880.4 / 19,788.6 = 65.1% of the rest. It holds no
rows, cells or macros, and a routing blockage covers M1 to M3 inside it, as in
release 1.0.

Why release 1.0's floorplan does not scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Below the keep-out the east edge of the core is 85.252 - 1.08 = 84.17 um
long, and release 1.0's single tap bank column needs 101.25 um. Three banks
with their channels need 3 x 21.6 + 2 x 4.32 + 1.89 = 75.3 um, so one bank in
four must move. In the west the two sample buffers take 2 x 46.8 = 93.6 um of
the 117.72 um core height. Once both are on their tracks they leave
70.20 - 48.96 = 21.24 um between them, against 40.68 um in release 1.0. The
decision stack of 45.36 um then covers 11.16 um and 12.96 um of the two pin
edges instead of 1.44 um and 3.24 um.

Macros
~~~~~~

The data still flow from west to east: streams into the capture band, buffers
to the array, the array to the bank writer and the tap banks.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner (um)
     - Pin edge
   * - ``u_sample_buffer_0``
     - MY
     - (1.080, 2.160)
     - East, read bus at the south end
   * - ``u_sample_buffer_1``
     - R180
     - (1.080, 70.200)
     - East, read bus at the north end
   * - ``u_decision_buffer_0``
     - R180
     - (42.390, 37.800)
     - East
   * - ``u_decision_buffer_1``
     - R180
     - (42.390, 61.560)
     - East
   * - ``u_tap_bank_0``
     - R0
     - (162.000, 2.160)
     - West
   * - ``u_tap_bank_1``
     - R0
     - (162.000, 28.080)
     - West
   * - ``u_tap_bank_2``
     - R0
     - (128.466, 71.280)
     - West
   * - ``u_tap_bank_3``
     - R0
     - (128.466, 97.200)
     - West

The sample buffers are turned the other way from release 1.0, with their read
buses at the outer ends. The decision stack, from 37.80 to 83.16 um, then
covers the inner 11.16 um of the south buffer's pin edge and the inner
12.96 um of the north one. Only the address and control pins lie there, 9 of
each buffer, against 96 read pins in release 1.0. Both write buses (21.70 to
33.94 um and 85.22 to 97.46 um) and both read buses (2.21 to 14.45 um and
104.71 to 116.95 um) face the open second column north and south of the
stack. Each macro moves by up to 7 rows from its planned place to put its
pins on the M4 tracks, as in release 1.0.

The tap banks stand in two pairs with 16-row (4.32 um) channels, the pair
pitch of release 1.0. Banks 0 and 1 stand at the east edge below the
keep-out, from 2.16 to 49.68 um. Banks 2 and 3 stand against the keep-out's
west edge, from 71.28 um up to the north edge of the core. All four face west,
and no bank faces another's back: the pin edge of banks 0 and 1 faces the
16.8 um between them and the keep-out's line, and beyond that the array, and
that of banks 2 and 3 faces the array directly.

Channels and pins
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - What passes
   * - Sample buffers to the decision column
     - 8.06 um
     - Write buses from the capture band to both sample buffers (256 bits
       each, one half each way), and the 18 address and control pins behind
       the decision stack
   * - Between the decision buffers
     - 2.16 um (8 rows)
     - Nothing; covered by both halos
   * - Between the banks of a pair
     - 4.32 um (16 rows)
     - Nothing; rows are cut there, as in release 1.0
   * - Macro halo
     - 1.08 um
     - Nothing

The flow asks for 8.1 um and puts the decision column on the site grid,
which leaves 42.39 - 34.33 = 8.06 um. The channel then has 223 M3, 167 M5 and
125 M7 tracks, 515 in all, against 256 write wires and 9 address and control
pins in each half. The capture band between the sample
buffers spans 50.04 to 69.12 um once the halos are taken off, 19.08 um for the
326 stream, handshake, clock and reset pins. The pin placer puts pins two
tracks apart, 0.096 um on M4 and 0.128 um on M6, which gives 199 places on M4
and 149 on M6, 348 for the 326 pins. The pins come out 0.058 um apart on
average, against 0.118 um in release 1.0. The 117 APB, interrupt and scan pins
lie on the south edge from half to 0.85 of the die width (89.9 to 152.8 um),
0.54 um apart.

Regions by unit
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West column, middle band
     - Capture input registers and rotator, beside the stream pins
   * - Escape channel and second column, north and south of the stack
     - Capture cells along the escape channel, and the array's read-data
       registers beside the read buses
   * - Center, from the decision column to about 125 um
     - Correlation array
   * - East, between the array and the tap banks
     - Pass accumulators, result registers, bias unit and bank writer, in a
       strip in front of banks 2 and 3 and in the 16.8 um west of banks 0
       and 1
   * - South, east of center
     - APB bridge and register file, beside the APB pins

The placer is not fenced. The regions follow from the pins and macros, as the
placement picture of the compact run record shows. The array then fills its
window more densely than in release 1.0, so its routing use is measured there
by layer at global route (run record of the compact outline). It stays
under 57% on every layer, against under 41% in release 1.0.

Arrangements weighed
~~~~~~~~~~~~~~~~~~~~

Two arrangements of the tap banks keep every pin edge facing an open
channel: the staggered pairs above, and a row of four banks along the south
edge from the east corner with 8.1 um channels between them, the APB pins then
lying from a quarter to 0.48 of the die width. Both were built to global route
from the same netlist and settings (run record of the compact outline).

.. list-table::
   :header-rows: 1

   * - Figure (after global route)
     - Staggered pairs
     - South row
   * - Setup slack at SS
     - +24.5 ps
     - +11.0 ps
   * - Hold slack
     - +8.4 ps
     - +8.7 ps
   * - Wire length
     - 540 mm
     - 563 mm
   * - Routing resources used
     - 21.5%
     - 22.4%
   * - Overflow
     - 0
     - 0

The staggered pairs are kept. A row puts the bank writer's four lanes along
the south edge, farther from the array's east side, and its channels face
the next bank's back.

Power grid
~~~~~~~~~~

The grid is that of release 1.0, drawn over the new outline by the same
script: followpin rails on M1 and M2, M8 straps every 5.4 um, M9 straps every
10.8 um, and M5 straps every 2.16 um over each SRAM's M4 supply pins, joined
to the M8 straps. The M8 and M9 pitches do not depend on where the macros
stand, so every macro is crossed by M8 straps wherever it is placed.

Timing
------

The core period is 941 ps at SS, 0.63 V, 100 C, with 5% OCV on cells and nets,
28 ps of setup uncertainty and the scan flops in place. Hold is checked at the
SS and FF corners with 8 ps of uncertainty. Flops and clock buffers are LVT.
SLVT cells are at most 35% of all cells, so the trees use RVT and LVT where
they can.

An LVT scan flop (SDFHx1) at SS takes about 70 ps from clock to output and
26 ps of setup. The 5% derate on about 300 ps of clock insertion that launch
and capture do not share costs up to 30 ps. Taking off the setup uncertainty,
clock to output, setup, 40 ps of skew and the clock derate, a register stage
has 941 - 28 - 70 - 26 - 40 - 30 = 747 ps, or about 747 / 1.05 = 711 ps after
the data path's derate, for logic and wire. An RVT scan flop would cost
another 25 ps.

An SRAM read takes 218 ps from clock to output, 240 ps with the 10% derate on
a typical-only view (estimate). The read stage then leaves
941 - 28 - 240 - 26 - 40 - 30 = 577 ps for the wires from the macro pins to
the registers beside them. The address stage has a 50 ps macro setup, 55 ps
derated, and leaves 941 - 28 - 70 - 55 - 40 - 30 = 718 ps (estimate).

Port budgets
~~~~~~~~~~~~

A budget is the time that the outside takes of the port's clock period. Every
input with a budget is registered at its pin, and every output comes from a
register.

The constraints take every port delay from the mean clock arrival at the
block's registers. Before the clock tree is built the clocks are ideal and
that arrival is zero. Once the tree is built, the sign-off command's procedure
``at_mean_arrival``, which the constraints call, adds the clock's mean
insertion delay as the reference, at every corner. A port register therefore
launches or captures at about the time from which its budget counts, and the
insertion delay is never taken out of the time left inside the block. This
holds only for port registers that are clocked near the mean. Every register
on a port path must be clocked within 30 ps or 5% of the period of the mean
arrival, at every corner, and the sign-off clocks check judges that.

The procedure picks as reference the register nearest the mean arrival when
the constraints are read, so every stage after the clock tree reads them
only after it has estimated or extracted its wires, as sign-off reads them
after its parasitics. Read on unextracted wires, the reference of the speed
grade's routed layout lay 13 ps from the mean at FF, and the flow saw the
equalizer inputs' hold at +7.9 ps where sign-off found -1.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 16 26

   * - Ports
     - Mode
     - Clock
     - Budget
     - Reason
   * - ``clk``
     - func
     -
     - Period 0.941 ns
     - Core clock
   * - ``apb_pclk``
     - func
     -
     - Period 10.0 ns
     - APB clock
   * - ``eq_sample_valid``, ``eq_sample_data``, ``eq_decision_valid``,
       ``eq_decision_data``, ``eq_grant``
     - func
     - ``clk``
     - Input 376 ps
     - Abutted equalizer, 40% of the period
   * - ``eq_request``
     - func
     - ``clk``
     - Output 424 ps
     - Abutted equalizer, 45% of the period
   * - ``rst_n``
     - func
     - ``clk``
     - Input 376 ps
     - The DSP's synchronous reset logic, abutted like the equalizer
   * - ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``
     - func
     - ``apb_pclk``
     - Input 5.0 ns
     - APB fabric
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - func
     - ``apb_pclk``
     - Output 5.0 ns
     - APB fabric
   * - ``irq``
     - func
     - ``apb_pclk``
     - Output 5.5 ns
     - APB fabric
   * - ``scan_en``
     - func
     - Both
     - Held at 0, input 2.0 ns
     - Case analysis, and the tester's routing
   * - ``scan_in[14:0]``
     - func
     - ``clk``
     - Input 376 ps
     - The core clock's input budget
   * - ``scan_out[14:0]``
     - func
     - ``clk``
     - Output 424 ps
     - The core clock's output budget
   * - ``scan_in[15]``, ``scan_out[15]``
     - func
     - ``apb_pclk``
     - In and out 5.0 ns
     - The APB budgets
   * - ``clk``, ``apb_pclk``
     - shift
     -
     - Period 5.0 ns
     - Scan shift at 200 MHz
   * - ``scan_en``
     - shift
     - Both
     - Held at 1, input 2.0 ns
     - Case analysis, and the tester's routing
   * - ``scan_in``, ``scan_out``
     - shift
     - Chain's clock
     - In and out 2.0 ns
     - Tester's and chip's scan routing, 40% of the period each way
   * - Every other port
     - shift
     - Own domain
     - In and out 2.0 ns
     - Held still by the tester, timed like the scan ports

Inside the block an equalizer input then has 941 - 376 - 28 - 26 - 30 = 481 ps
from its pin to its register, the last 30 ps allowing for the port register's
offset from the mean clock arrival. ``eq_request`` has
941 - 424 - 28 - 70 - 30 = 389 ps from its register to the pin. Because both
budgets count from the mean arrival, neither figure loses the clock insertion
delay. An input's minimum delay of 0 also counts from the mean arrival, so a
port register that is clocked after the mean needs that much delay from its
pin, which the hold check at both corners covers. The reset is registered at
its pin like every other input, and its fan-out tree to the core flops gets
the next full cycle.

In functional mode the scan ports of chains 0 to 14 carry the core clock's
port budgets, so that they never limit the core clock. Chain 15 is on
``apb_pclk`` and takes the APB budgets.

Every data input is driven by a BUFx4_ASAP7_75t_R, a mid-size buffer, and the
clock inputs by a BUFx8_ASAP7_75t_R. ``eq_request`` and ``scan_out`` drive
4 fF. That is one register input of the abutting block (about 0.6 fF) and
about 20 um of wire at about 0.17 fF/um, which comes to
0.6 + 20 x 0.17 = 4.0 fF. On ``scan_out`` the load stands for the DSP's scan
network, which collects the chains at the south edge through a short abutted
connection. The ``apb_*`` outputs and ``irq`` drive 8 fF, because the APB
fabric's route is longer. That covers one register input and about
(8 - 0.6) / 0.17 = 43 um of wire.

Speed grade
-----------

The speed grade, ``autonoe_pre_fast``, runs the core clock at 1.25 GHz
(800 ps) for the DSP's faster bin, in release 1.0's outline. Everything else
that release 1.0 meets stands as it is: ``apb_pclk`` at 100 MHz, scan shift
at 200 MHz on both clocks, 28 ps of setup and 8 ps of hold uncertainty, 5% OCV,
setup at SS and hold at SS and FF, the port budgets in absolute time, SLVT at
most 35% of the cells, signals on M1 to M7 and the grid on M8 and M9, zero
overflow at global route, and the locked testbench. Two limits change with the
clock. The SRAMs draw 3.53 mW (64x256) and 1.77 mW (128x64) at full load, and
the static drop may be at most 1.83% on each rail. Both SRAM figures are
scaled by 1.25 / 1.0625 and rounded up (1.5 x 1.176 = 1.765 mW), and the
drop is the block's share of 3% once the DSP's grid drops
0.99% x 1.18 = 1.17% at the faster clock.

``make VARIANT=fast`` chooses the settings in ``flow/fast.mk`` and builds into
``build/autonoe_pre_fast/``. Its design description,
``designs/autonoe_pre_fast.json``, gives ``clk`` a period of 0.8 ns and the
define ``AUTONOE_FAST``, which selects the speed grade's pipeline. The flow
passes the define to synthesis, to both equivalence proofs and to the
four-state reset simulation, and the sign-off command reads it from the same
description for the bench, coverage and mutants. The constraints take the
core period from the configuration (``CORE_PERIOD``, in ps), so release 1.0's
and the compact derivative's constraints are unchanged. The sign-off
configuration is ``signoff/autonoe_pre_fast.toml``.

The outline is release 1.0's, 207.765 x 138.510 um with a core of
205.362 x 136.350 um, given as fixed sizes rather than derived from the
netlist's area. The keep-out, macro arrangement, regions and pin edges are
release 1.0's.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

The budgets follow from the Timing section with the same flop, SRAM, skew
and derate figures. Going from 941 to 800 ps takes 141 ps from every stage,
or 134 ps of logic and wire once the data path's 5% derate is taken. As in
the Timing section, only the register stage is given after that derate. The
other rows are raw time, and their logic and wire must fit 1 / 1.05 of it
(415, 550, 324 and 236 ps).

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - Path
     - Derivation at 800 ps
     - 941 ps
     - 800 ps
   * - Register stage, logic and wire
     - (800 - 28 - 70 - 26 - 40 - 30) / 1.05
     - 711 ps
     - 577 ps
   * - SRAM read stage, wire from the macro pins
     - 800 - 28 - 240 - 26 - 40 - 30
     - 577 ps
     - 436 ps
   * - SRAM address stage
     - 800 - 28 - 70 - 55 - 40 - 30
     - 718 ps
     - 577 ps
   * - Equalizer input, pin to register
     - 800 - 376 - 28 - 26 - 30
     - 481 ps
     - 340 ps
   * - ``eq_request``, register to pin
     - 800 - 424 - 28 - 70 - 30
     - 389 ps
     - 248 ps
   * - Crossings, bound of each
     - one core period
     - 941 ps
     - 800 ps

The equalizer's budgets stay in picoseconds, because the abutting block's
paths do not get faster with its clock. Both ends are registered at their
pins, so the smaller share costs only pin-side wire. The crossing bound is one
core period, the shortest window of any crossing, so it follows the period.
The APB and interrupt budgets belong to ``apb_pclk`` and do not change.

Paths of release 1.0's RTL at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's RTL was taken through synthesis, placement, the clock tree and
global route at 800 ps before any change (run record of the first speed grade
runs). Synthesis maps the trees for the period it is given, so the netlist is
not release 1.0's. It has 4.4% more cell area and 14.6% SLVT cells against
12.9% at synthesis, and that faster mapping absorbs most of the 141 ps that
every stage loses. The table lists the setup ends with negative slack,
grouped by unit.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - Stage of the flow
     - Unit
     - Ends, worst
     - Register groups
   * - Placement, ideal clocks
     - ``u_capture``
     - 2, -6.8 ps
     - ``beat_sample_sum``
   * - Global route, before repair
     - ``u_bias_unit``
     - 3, -13.1 ps
     - ``product``
   * -
     - ``u_capture``
     - 1, -2.4 ps
     - ``pair_decision_sums``
   * -
     - ``u_correlator``
     - 1, -1.5 ps
     - ``product_sum``
   * - Global route, after repair
     - none
     - 0, +11.5 ps
     -

A second build of the same RTL with six threads in place of four placed the
cells a little differently. At global route before repair its 11 failing
ends were all in ``u_bias_unit``, worst -29.7 ps in ``product``, -8.4 ps in
``operand_offset`` and -5.8 ps in ``digit_operand``. It reached GDS with
+19.5 ps of setup and +8.5 ps of hold slack in sign-off, and a drop of 2.19% on
VDD and 2.36% on VSS, over the 1.83% limit.

The ends that recur are the bias unit's multiply and operand stages. The
array's product stage and the capture unit's sums come within a few
picoseconds before repair and meet timing after it, with SLVT at about 10%
of the cells. No bank writer end came within 20 ps before repair.

Pipeline changes
~~~~~~~~~~~~~~~~

Only the bias unit takes new stages, because only its paths fail in every
build. The array, the capture unit, the bank writer and the sequencer keep
release 1.0's pipeline, so the path from the address register to the pass
accumulator keeps its six cycles and does not use the seventh that the plan
allows. The pass accumulator stays the array's only one-cycle loop, a 20-bit
add with its load. The bias unit has a loop of its own, the 31-bit sum of a
term's digit products with its load, which needs no stage: in the speed
grade's layout its worst end (``part_sum``) has +95.7 ps of setup slack, and
the bias store that it feeds +81.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Unit
     - Change under ``AUTONOE_FAST``
     - Paths that call for it
   * - ``bias_unit``
     - A select stage registers the decision code sum and both sample sums
       of the product ahead of the operand stage, which then computes the
       level sum, its digit and the 3 (SI + SQ) offset from flops
     - ``operand_offset`` (-8.4 ps) and ``digit_operand`` (-5.8 ps), the
       selection through the buffer pair's sums
   * - ``bias_unit``
     - The 17 x 5 multiply of a sample sum by a signed decision digit is
       split. The products by the low two bits and by the signed high three
       bits are registered, and their sum is the next stage
     - ``product`` (-29.7 ps and -13.1 ps in the two builds)
   * - ``registers``
     - The core-in-reset flag is held for 57 ``clk`` cycles instead of 48
     - No path; the reset rule below

The bias unit steps through its 16 products at three digits each, 48 cycles,
and its last term now leaves the pipeline after four stages instead of two.
Counted as in the Arithmetic section, from the first cycle of the burst's
first pass, the terms are stored at cycle 53 instead of 51, and the first
write-back takes them at cycle 73, two cycles before its first bank write.
That leaves 20 cycles, against 22 in release 1.0 (workload run).

With the speed grade's pipeline the first placement has no failing end
even with ideal clocks, and global route has none before repair (run record of
the first speed grade runs).

Schedule, interface and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Passes stay back to back at 64 cycles with no idle cycle between passes or
bursts, so a burst takes 11 x 64 = 704 cycles and the block accepts one burst
every 704 cycles in sustained traffic, as the interface states. The pass
schedule and the bank writer's schedule are release 1.0's: tap i of a pass is
read in step 2i and written back in step 2i + 3, and the last bank write comes
17 cycles after the passes, 721 cycles after the first read. The overflow
run preloads the banks 785 cycles after a capture ends. The first pass
starts two cycles after the capture ends, so the preload comes about 62
cycles after the last bank write (overflow run, 50.0 ns at 800 ps). A tap read that meets
a write-back waits at most 2P - 2 = 10 cycles.

Everything that the interface states at the ports and registers is
unchanged but the frequency of ``clk``: register outcomes, the tap read wait,
the APB access times, the request and grant timing and the reset behaviour
of each domain. The flag that marks a core reset is the one figure derived
from the period that the design had to change. Held for 48 cycles it would last only 38.4 ns at 800 ps,
less than the four ``apb_pclk`` periods that the Resets section gives as its
reason. The speed grade holds it for 57 cycles, 45.6 ns, no shorter than
release 1.0's 45.2 ns. An access that starts within 57 ``clk`` cycles and
three ``apb_pclk`` cycles after the reset can still get the error, 45.6 + 20
+ 10 = 75.6 ns at the functional clocks, as the interface states.

The other figures that the specification derives from the period change as
listed below, and none of them changes a rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - 941 ps
     - 800 ps
   * - Burst period in sustained traffic, 704 cycles
     - 0.66 us, 1.5 million bursts a second
     - 0.56 us, 1.78 million bursts a second
   * - Time a frozen set stays at a count of 1 without hold mode
     - about 0.66 us
     - about 0.56 us
   * - Acknowledge of the APB handshake, 3.5 cycles after the request
     - about 4 ns
     - about 2.8 ns
   * - Equalizer budgets as shares of the period, 376 ps in and 424 ps out
     - 40% and 45%
     - 47% and 53%
   * - Port registers' window around the mean clock arrival, 5% of the period
     - 47 ps
     - 40 ps
   * - Crossing bound, one core period
     - 941 ps
     - 800 ps

Clock tree, SLVT and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is built by the same script with the same 40 ps skew bound
that the register-stage budget assumes. In the speed grade's layout its mean
insertion is 229.6 ps at SS and its skew 30.3 ps, so the 5% derate costs at
most 11.5 ps even on a path that shares none of the tree, within the 30 ps of
the budget. SLVT cells are 10.5% of all cells, far below the 35% cap, because
synthesis for 800 ps and the pipeline change leave repair little to do.

The logic's power rises with the clock. The first build of release 1.0's RTL
drew 81.1 mW at TT on the workload's activity, with the SRAMs at their scaled
17.7 mW (estimate), against 68.8 mW for release 1.0. On release 1.0's grid
that gave 2.19% of drop on VDD and 2.36% on VSS, both at SRAMs: the decision
buffers on VDD and ``u_tap_bank_3`` on VSS. An SRAM's current leaves its M4
pins through its M5 straps, climbs to M8 through single-cut stacks where an
M5 strap crosses an M8 strap of its net, and runs along the 60 nm M8 straps to
the next M9 strap. The stacks and the thin M8 carry most of the drop.

The speed grade therefore halves three pitches of the grid, each of which
keeps one strap of each net. The M5 straps over the SRAMs go from 2.16 to
1.08 um, the M8 straps from 5.4 to 2.7 um and the M9 straps from 10.8 to
5.4 um. That gives each SRAM four times the stacks to M8, and halves the
length of M8 to the next M9 strap. The block's supply pins, its M9 straps,
double in number, 38 of each. The drop comes to 0.65% on VDD and 0.59% on
VSS (estimate), within 1.83%, with 81.3 mW at TT. The DSP's grid then has
3 - 0.65 = 2.35% left on the worse rail, which the integration notes give,
against the 1.17% that it drops at 1.25 GHz. The denser grid's via stacks
take routing room on M5 to M7: at global route M5 is 33.8% used, M6 29.7% and
M7 27.7%, against 21.9%, 23.2% and 17.8% in release 1.0, and 16.9% of all
routing resources against 15.7%. No layer overflows.

Verification at 800 ps
~~~~~~~~~~~~~~~~~~~~~~

Every run of the testbench passes on both RTL selections at every core
period from 0.800 to 0.941 ns (``make bench_periods``, run in CI). The stop
case of ``control`` keeps its capture open until cycle 491 after the grant,
since the equalizer model then sends each stream only in the last cycles of
its 500-cycle budget. Its ``RUN`` and ``CONFIG`` writes end by cycle 352 at
800 ps and by cycle 299 at 941 ps, so both are refused at every period, and
the case fails if the capture has closed before they end. A register file
that takes ``CONFIG`` during a stop fails the run at 800 and at 941 ps.

An earlier form of the case made its writes a fixed number of APB accesses
after the stop, against a capture of about 275 cycles. At 800 ps the capture
ended first, the idle block accepted ``CONFIG`` as the interface requires,
hold mode cleared, and the case read a frozen set that a free swap then
replaced. That form failed at 800 ps on release 1.0's RTL as well.

Coverage, mutants and the netlist runs are judged on the speed grade's
selection as on release 1.0's. The speed grade's RTL reaches 99.20% of lines
and 99.50% of branches, and the bench catches 30 of 30 mutants and 20 of 20
in control logic.

Power recovery
--------------

Release 1.3 draws 68.76 mW at TT on the sign-off workload in release 1.0,
81.3 mW in the speed grade and 68.99 mW in the compact outline. Of these,
15 mW (17.68 mW in the speed grade) is the SRAMs' power at full load as the
requirements state it, which the design cannot change. The rest was measured
on release 1.3's routed layouts with the workload's activity, and is split
below by kind.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Kind
     - Release 1.0 (mW)
     - Speed grade (mW)
   * - SRAM clock pins and reads, from the macros' Liberty
     - 23.10
     - 27.17
   * - Combinational logic
     - 13.95
     - 16.95
   * - Flop clock pins
     - 6.73
     - 7.92
   * - Flop data and outputs
     - 5.16
     - 5.90
   * - Clock network (buffers and gates)
     - 3.72
     - 4.57
   * - Leakage (1.03 mW of it in the macros)
     - 1.11
     - 1.12
   * - Total that the design can change
     - 53.76
     - 63.62

The activity comes from a zero-delay simulation, so glitch power is left out.
The record of the measurement gives the figures by unit, gate and clock-tree
level, and how each was obtained.

Two wastes stand out. The macros' Liberty charges 1.345 pJ for every edge at
the clock pin, whatever the chip enable, and every macro's clock runs in
every cycle. The sample and decision buffers are enabled in 47% of the
workload's cycles and the tap banks in 15%, which is what the pass schedule,
the write-back and the tap reads need, so 2.86 mW of each macro's clock power
(3.36 mW at 800 ps) buys nothing in the other cycles. Second, 472 flops of
the bias unit (590 in the speed grade) sit on the free clock, while the unit
works for 48 cycles of a 704-cycle burst and their data changes in 0.4% of
cycles.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - Change
     - What it does
     - Expected gain, release 1.0
     - Expected gain, speed grade
   * - SRAM clock gates
     - Each SRAM wrapper gates its macro's clock with the macro's chip
       enable, through the ``clock_gate`` wrapper with its test enable on
       ``scan_en``
     - 15.8 mW
     - 18.7 mW
   * - Bias unit clock gates
     - One gate clocks the bias unit's operand, product and part-sum
       registers while a burst's terms are being formed, and one clocks the
       stored terms in the cycles that write one
     - 0.5 mW
     - 0.7 mW

The gain of a macro gate is its clock power times the share of cycles in
which the macro is idle: 2.86 mW x (4 x 0.53 + 4 x 0.85) = 15.8 mW at
941 ps, and 3.36 mW x (4 x 0.535 + 4 x 0.853) = 18.7 mW at 800 ps. The gain
of the bias unit's gates is its flops' clock-pin power, 0.58 mW (0.85 mW at
800 ps), times the share of cycles in which the unit is idle, 656 of 704
(about 620 of 704 at 800 ps, with its two more stages). Together the
changes are expected to take 16.3 mW (30%) from release 1.0 and 19.4 mW
(30%) from the speed grade, against goals of 5.38 and 6.36 mW. The compact
outline has the same netlist and gains about the same as release 1.0.

A gated macro clock runs in exactly the cycles in which the macro's chip
enable is set, which are the only cycles in which the macro reads, writes or
changes its read output. What every macro does is therefore unchanged, cycle
by cycle, in every case below, and no enable, address or schedule changes.

* Burst start and end. The capture unit's writes and the sequencer's reads
  set the enables as before, including the priming reads of the next
  burst's decision buffer during the last pass of a burst.
* Back-to-back bursts at 704 cycles. The passes of the next burst read the
  other buffer pair in the next cycle, and its enable opens that pair's
  gates in that cycle. A sample word read in the last cycle of a pass stays
  on the macro's output until the read register takes it, because the
  output holds while the clock is stopped.
* A stop in the middle of a burst. The capture and the passes end as the
  interface states, and the gates follow the enables that remain.
* A reset of the core alone. The core reset is registered at its pin and
  reaches every flop at a clock edge, so the enables change only at edges.
  They are driven from flops that reset to idle, so every macro's clock
  stops in the cycle after the reset is taken and the contents are kept,
  as they were with the enable low.
* A reset of the APB side alone. It can end a tap read as the interface
  states. The read reaches a bank only through the register file's
  request, in the core clock domain, and the bank's gate follows that
  bank's enable as before.
* Scan shift. The test enable runs every gated clock, as with the other
  gates, so the macros are clocked with whatever the scan flops drive, as
  before. Their contents are not kept across a scan test.
* Tap reads in hold mode. A tap read sets its bank's enable in its read
  cycle, which runs that bank's clock in that cycle. The read word is taken
  from the macro's output in the next cycle, as before.

The clock tree is built without the macros' gates. Each gate is then
connected to the input net of the driver of the register leaf buffer
nearest to its macro, one level above the leaf (three levels since the area
recovery below), and placed beside that driver, so that the gate drives the
wire to the macro's clock pin. The
strongest gate (ICGx8DC) is used. It is slower into a macro pin than a
leaf buffer (43 against 29 ps at SS), so one level up lands the macro's
clock close to its registers'. Release 1.3 instead drove each macro with a
copy of the nearest leaf buffer, placed at the pin. Three paths move against release 1.3. The
chip enable, an OR of flop outputs, must now meet the gate's setup one leaf
buffer earlier than it met the macro's. The macro's clock moves by the
gate's delay less the leaf buffer's, which comes off the read stage at SS
if the gate is slower and off the macro's input hold at FF if it is faster.
The clock tree's repair and the ECO stage then size the gates and repair
these paths as any other, and the run record gives their slack before and
after. The SLVT cap, uncertainty, derates and the ECO stage's margins stay
as they are.

The bias unit's step counter, its buffer pair and the valid flag of each
stage stay on the free clock. Its pipeline gate clocks the operand,
product and part-sum registers (and the selection and partial-product
registers of the speed grade), and is enabled while the step counter runs
or any stage is valid. A burst start sets the counter running at an edge,
and the operand registers first load at the next edge, under the counter's
running flag, exactly as they did before. Each stage's registers are read
only in the cycle after they load under a valid flag, so holding them in
idle cycles does not change a stored term. The store gate is enabled in the cycles that write a
term, the last digit of each product's second part. A core reset clears the
valid flags, which stay on the free clock, and so stops both gates. In shift
the test enable runs them. The terms of the buffer pair being correlated are
read as before, so hold-mode reads and back-to-back bursts are unaffected.

Wastes measured but left in place:

* The array's stage gates run in 87% of the workload's cycles, exactly the
  cycles of its passes, so the array has no idle clocking to recover. In
  the last pass of a burst, two of the six tap lanes compute taps +48 and
  +49, which are discarded. Isolating their operands would save about
  2/6 x 1/11 of the array's 23 mW, or about 0.7 mW, at the cost of logic in
  the array's most congested stage.
* 243 flops of the sequencer, capture unit, bank writer and register file
  on the free clock draw about 0.27 mW at their clock pins, less than the
  gates and enables they would need.

Area recovery
-------------

Release 1.4's layouts carry many more cells than their netlists. Release
1.0 synthesizes to 44,632 cells and places 54,908, and 6,442 of the
additions are hold buffers (527.5 um2, 6.2% of the standard-cell area). The
compact outline has 5,479 (449.9 um2) and the speed grade 6,245
(511.5 um2). The run record of the area recovery counts every cell by kind
and stage, and traces every hold buffer to the ends that it serves. The
table gives the hold buffers by end and configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ends that the buffers serve
     - Release 1.0
     - Compact
     - Speed grade
   * - Scan inputs (shift paths between neighbours on a chain)
     - 2,159
     - 2,323
     - 2,253
   * - SRAM inputs (write data and address)
     - 2,428
     - 1,181
     - 2,746
   * - Flop data inputs (functional paths)
     - 1,779
     - 1,899
     - 1,230
   * - Other logic inputs
     - 76
     - 75
     - 16
   * - Total
     - 6,442
     - 5,479
     - 6,245

A buffer that serves several ends is shared among them, so a column can miss
its total by one. The clock tree stage's repair added 5,264 of release 1.0's
buffers, the global route stage's 930 and the post-route ECO 248. The flow
times repair with the sign-off derates and clock reconvergence pessimism
removal, since both come from the same constraints. On the ends compared in
the run record, the flow's report and the sign-off report agree to within
0.1 ps on uncertainty, pessimism removal, library hold and slack. Three
causes account for most of the buffers.

* Shift paths join flops behind different clock gates. The chains were
  ordered by position alone, and the array and bank writer interleave flops
  of several gates in every strip. At FF, 1,672 of the 1,727 shift ends
  under the margin joined two gated subtrees whose clocks arrive about
  20 ps apart, against a data path of 32 ps. Most of these ends met hold
  and fell only under the 10 ps margin.
* The SRAM gates' wires are priced as signal wires. The tree is built
  without the SRAM gates, which are then hung on it, so the placement
  estimate takes each gate's wire to its macro (up to 60 um) as a signal
  wire on the lower layers: 46.8 ps at FF to ``u_tap_bank_3``, against
  20.0 ps once routed on the clock layers. The clock tree stage's repair
  saw every macro's clock that much late and padded every SRAM input,
  which needs 50 ps of hold behind a data path of one inverter. Routed,
  these ends came out a median 22.7 ps above what the stage predicted.
* Copies between gated register banks. The bank writer's result registers
  copy the pass accumulators with one inverter between them, and the
  result gate's subtree arrives 19 to 24 ps after the accumulator gate's at
  FF (305 ends). The equalizer input registers, behind the capture unit's
  data gate, are clocked about 31 ps after the mean arrival at SS, while
  their inputs may change 0 ps after it (323 ends).

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Change
     - What it does
     - Hold buffers, release 1.0 (trial layouts)
   * - Chain order by clock gate
     - Each chain's strip is cut as before. Within it, the flops of each
       gate (or of the free clock) follow each other as a U over the
       strip, and the gates follow each other in name order.
     - 6,442 to 4,699; shift ends 2,159 to 191
   * - Hold repair after the global route
     - The clock tree stage repairs setup only. The global route stage
       repairs setup and hold on the routes' parasitics, with the 10 ps
       margin, and routes again as before.
     - 4,699 to 3,553
   * - SRAM gates three levels up
     - Each SRAM gate takes the input net of the buffer three levels above
       the register leaf nearest its macro (one before), and is placed
       beside that buffer.
     - 3,553 to 2,364 (two levels: 2,862)

The goal in each configuration is at most half of release 1.4's hold
buffers, with the placed cells and the standard-cell area lower by at least
the count and area of the buffers removed, so that no other cell takes
their place. The table gives the layouts with all three changes. Release
1.0 names the full-size configuration (``autonoe_pre``) throughout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Compact
     - Speed grade
   * - Hold buffers, release 1.4 and now (goal)
     - 6,442 to 2,364 (3,221)
     - 5,479 to 2,268 (2,739)
     - 6,245 to 2,183 (3,122)
   * - Their area (um2)
     - 527.5 to 200.2
     - 449.9 to 185.6
     - 511.5 to 189.2
   * - Placed cells, fall against buffers removed
     - 54,908 to 50,754: 4,154 against 4,078
     - 53,612 to 50,574: 3,038 against 3,211
     - 57,004 to 52,703: 4,301 against 4,062
   * - Standard-cell area (um2), fall against area removed
     - 8,515.4 to 8,192.7: 322.7 against 327.3
     - 8,418.4 to 8,175.5: 242.9 against 264.3
     - 8,880.1 to 8,541.4: 338.7 against 322.3
   * - Hold buffers now at shift, SRAM, flop data and other inputs
     - 178, 189, 1,979, 18
     - 180, 67, 2,017, 4
     - 165, 206, 1,784, 28
   * - SLVT share of cells
     - 9.3% (9.5%)
     - 10.3% (9.0%)
     - 10.6% (9.9%)
   * - Global route, overflow and use
     - 0, 14.9% (15.3%)
     - 0, 21.4% (20.8%)
     - 0, 16.8% (17.2%)

The speed grade meets all three parts of the goal. Release 1.0 meets the
count and misses the area by 4.6 um2, and the compact outline meets the
count of hold buffers and misses both falls (173 cells, 21.4 um2). What
limits them is the other repair cells. The clock tree stage, when it
repaired setup and hold in one pass, took out more of placement's repair
buffers than its setup repair alone does (a net 239 in the compact
outline's release 1.4 layout, 4 now), and the hold repair sizes up cells
whose setup its buffers took (7.6 um2 of synthesized logic in release
1.0). The figures in parentheses are release 1.4's. Hold buffers that
served a shift end and a functional end at once were shared between them
in the count, so the functional share rises once the shift ends need none.

Each change was judged on layouts built to the post-route ECO. Three other
candidates did not pay.

* A hold margin of 6 ps in place of 10 ps, which is about the 2nd
  percentile of the routed layout's shift from the global route's estimate
  (-5.1 ps at FF, -5.8 ps at SS). It saved 29 buffers and moved 479 into
  the post-route ECO.
* A skew target of 25 ps in place of 40 ps gave the same tree, and 20 ps
  cost 9 ps of setup for 356 fewer buffers. The local skew that the hold
  ends see (about 20 ps at FF) is the gated subtrees' offset, which the
  target does not bound.
* Hanging the result gate one level up took 522 more buffers from release
  1.0 but added 35 um2 of upsized logic, and in the speed grade it added
  151 buffers and took 2.4 ps of setup. Hanging the capture unit's data
  gate as well moved the copies into the carry register and the sample
  buffers' write data closer to the clock, and added 64 buffers. Both
  gates stay where the tree puts them.

Effects
~~~~~~~

* Clock tree. Nothing changes but the SRAM gates' nets. The search for a
  gate's net follows buffers of the register tree only and never passes a
  clock gate, and the clock tree stage stops with an error unless each
  macro's clock passes exactly one gate, its own, on the way from the
  ``clk`` port (seen to stop when a gate was connected below the capture
  unit's data gate). The longest gate-to-macro wire is 86.6 um
  (``u_tap_bank_3``, 58.4 um in release 1.4) and the slowest macro clock
  edge 88.4 ps at SS (``u_sample_buffer_1``, 86.6 ps in release 1.4), within
  the sign-off slew limits. On the routed trial layouts at FF, each macro is
  clocked a median 5.6, 24.0 and 12.5 ps ahead of the registers that write
  it (release 1.0, compact, speed grade), where release 1.4 clocked it 20.4,
  8.1 and 32.9 ps after them. Hold at the macro inputs keeps +12.1 ps at FF
  and +81.4 ps at SS in release 1.0, with 189 buffers. Setup into the macro
  inputs keeps +232.9 ps at SS (release 1.4: +245.4 ps), and the read stage
  gains (+504.0 against +458.1 ps). In the speed grade the figures are
  +159.4 and +331.4 ps. The gates' enables meet their setup two levels
  earlier than before, with +588.8, +563.7 and +429.6 ps at SS (release 1.4:
  +585.6, +570.9 and +446.4 ps).
* Scan chains. There are still 16 chains with every flop, chain 15 with the
  ``apb_pclk`` flops, the same strips and lengths (569 or 570 flops in
  release 1.0), and both ends of every chain at the south edge. A
  synchronizer's two stages stay one unit in the order, first stage then
  second, so no chain can end on a first stage, and the stitching stops with
  an error if one does. The chain file, the scan-inserted netlist of the
  hand-off and the shift simulation are all taken from the reordered layout.
  The chains run 22.5 mm between flops instead of 14.9 mm. Shift runs at 200
  MHz (5 ns), so the longer hops take a small share of the period. A hop
  between two gates may still need a hold buffer, and a chain has at most 10
  such hops.
* SRAM clock gates of release 1.4. Their enables, cells and the cycles in
  which they open are unchanged, so every macro's reads and writes are the
  same cycle by cycle. Only their place in the tree moves.
* Port-register skew. No port register changes its gate or leaf. The SRAM
  gates now load nets higher in the tree, where the gate's input pin is the
  only new load. The sign-off clock check holds the port registers within 5%
  of the period of the mean arrival (47.05 ps, 40.0 ps in the speed grade);
  release 1.0's trial layout measures 19.8 ps (release 1.4: 18.8 ps).
* Slack. The global route stage repairs with the flow's constraints, which
  leave ``scan_en`` free so that the shift paths are timed along with the
  functional ones, at SS and FF together, as the clock tree stage did
  before. Setup and hold must stay non-negative at SS and FF in both modes,
  which the sign-off slack check judges. In release 1.0's trial layout it
  measures setup +34.1 ps at SS (shift +174.4 ps) and hold +8.4 ps at FF in
  both modes (+27.7 ps at SS). In the trial layouts the post-route ECO stage
  reads, before any change, setup +25.3, +28.0 and +12.3 ps at SS (release
  1.4: +23.4, +21.9 and +10.1 ps) and hold +8.8, +9.3 and +9.1 ps at FF, in
  release 1.0, the compact outline and the speed grade. The 8 ps hold and 28
  ps setup uncertainty, the derates, the post-route ECO's margins and the
  SLVT cap stay as they are.

What remains is mostly the equalizer input registers (978, 1,061 and 1,273
buffers) and the result registers' copy (980 and 917 in release 1.0 and the
compact outline). Both are set by where the tree puts the capture unit's
data gate and the bank writer's result gate.

Changes after RTL freeze
------------------------

Since RTL freeze the speed grade's pipeline and the power recovery's clock
gates have changed the RTL without changing its function, and their own
sections give them. The function has changed once, and one fault has been
mended, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Change
     - Function
     - How it was made and released
   * - ECO 1, the overflow interrupt
     - ``STATUS.OVERFLOW_EVENT``, ``CONTROL.IRQ_OVERFLOW``, the third term
       of the interrupt level and ``PARAMETERS.REVISION`` (see Accumulation
       and hold mode, Register file and interrupt, Resets)
     - Added after RTL freeze as a post-route change on release 1.5's routed
       layouts of all three configurations, and released as release 1.6
       (commit aec6823). From release 1.7 it is part of the RTL, and its
       twelve faults stand in every configuration's fault list. Release 1.6,
       with the ECO layouts, stays buildable from commit aec6823.
   * - Frozen set kept at every stop
     - None. The bank writer now keeps to the rule of Run control that a
       stop keeps the frozen set and its overflow flags.
     - Before the mend, a stop between the first pass of the next
       accumulation and the previous swap wrote taps -16 to -11 of every
       bank into the frozen set and cleared its overflow flags. The mend is
       in the RTL, all three configurations are laid out from it, and the
       testbench's overflow run covers the case at both core periods.

Release 1.5 reported a saturated estimate only in ``STATUS.OVERFLOW``, which
firmware sees only if it reads ``STATUS`` after every swap. The event flag
lets firmware that waits on ``irq`` hear of it, and the revision field lets it
tell the designs apart. The layout change moved or resized no cell of
release 1.5 and kept its clock tree, added the new logic's cones from a
synthesis of the changed RTL with two new scan flops, and removed the old
logic that then drove nothing. The run record ECO 1: overflow interrupt gives
the change and the runs that made and judged it, and the specification as
of commit 3d81ecd gives its targets in its section ECO 1: overflow
interrupt.

Note that firmware written for release 1.5 and before sees a change in three
cases. It reads bit 16 of ``PARAMETERS`` set, and bit 8 of ``STATUS`` set
after an overflow, both of which read 0 in those releases, so a comparison of
either whole word fails. A write of 1 to ``STATUS`` bit 8 clears the event
flag, and a write of 1 to ``CONTROL`` bit 3 enables its interrupt, where
those releases ignored both. Firmware that writes reserved bits as 0 and
masks the fields it reads sees no change, and its ``irq`` is the same as
before.

Sizing parameter
----------------

``TAPS_PER_PASS`` (P) sets most of the area. The correlation array scales with
P and the burst time with ceil(64 / P). The plan took P = 4 and allowed 3 to
6, to be chosen after trial synthesis to come nearest to 50,000 placed cells.
The block is built with P = 6. The trial synthesis below was made from the
same RTL at each value, and the area is that of the standard cells before the
scan flops go in.

.. list-table::
   :header-rows: 1

   * - P
     - Passes
     - Cycles between bursts
     - Burst time (cycles)
     - Cells
     - Flops
     - Cell area (um\ :sup:`2`)
     - Placed cells
   * - 3
     - 22
     - 1,408
     - Over 1,408
     - 28,457
     - 6,081
     - 4,425
     - Not placed
   * - 4
     - 16
     - 1,024
     - 1,041
     - 33,529
     - 6,929
     - 5,253
     - 35,286
   * - 5
     - 13
     - 832
     - 849
     - 38,723
     - 7,777
     - 6,098
     - Not placed
   * - 6
     - 11
     - 704
     - 721
     - 44,448
     - 8,625
     - 6,970
     - 47,469 (trial)

The burst time is 64 cycles a pass and 17 more wherever the last pass keeps
four taps, as it does for P = 4 to 6 (see Pass schedule). P = 3 misses the
1,040-cycle budget by far, and P = 4 misses it by one cycle. At P = 4 the
scan-inserted cells take 5,761 um\ :sup:`2`, less than the about
7,230 um\ :sup:`2` below which the floorplan's fallback grows the outline,
and the placed design has 35,286 cells. P = 5 synthesizes to fewer cells than
P = 6 and lies further from 50,000. P = 6 comes nearest, with 47,469 cells in
a trial placement, so the planned size becomes about 47,500 placed cells.

That trial placement had 14.4 ps of setup slack at SS with ideal clocks,
which does not cover the 70 ps that the register-stage budget sets aside for
skew and the clock derate (see Timing). The choice of P = 6 is therefore
judged on propagated clocks. A routed and extracted trial at six taps a pass,
with the scan flops, the clock tree, 5% OCV and 28 ps of setup uncertainty,
had +3.1 ps of setup slack at SS in a timing session that held the SS view
alone. The built block's figures are recorded in ``runs/``. The whole
sign-off measured +32.1 ps of setup slack at SS and +7.3 ps of hold slack on
the signed-off layout (see the run record of the first whole sign-off).

``PARAMETERS`` reads back the built value, 0x0001_0B06 (6 taps, 11 passes,
revision 1).

Sign-off and verification
-------------------------

The block is signed off with the installed sign-off command, configured in
``signoff/autonoe_pre.toml``. Its limits file,
``signoff/autonoe_pre.limits.toml``, holds the specification's targets, and no
target is relaxed. The compact derivative and the speed grade have their own
configurations, ``signoff/autonoe_pre_compact.toml`` and
``signoff/autonoe_pre_fast.toml``, each with its own limits file, and share
the rest through ``signoff/common.toml``. The throughput figure is ``burst_cycles``, the mean number
of cycles between grants in sustained traffic, which the workload run prints
as ``FIGURE burst_cycles N``. The sign-off goal ``bench_burst_cycles`` holds it
at 1,040 or less, and the workload run measures 704. Targets that are not met
yet stand in ``signoff/pending`` with their figures.

The reference model (``model/autonoe_pre.py``) computes the estimate of a
burst and the behaviour of the registers. ``model/make_cases.py`` uses it to
generate the testbench's pool of bursts and their expected results in
``tests/cases/``, together with the cases of the ``overflow`` run: the values
that the testbench preloads into the tap banks, and the saturated sums and
overflow flags that follow. The self-checking testbench (``autonoe_pre_tb``)
checks every tap and register it reads against those expectations, and it
expects ``PARAMETERS`` to read 0x0001_0B06. Each run is chosen with
``+test=NAME``.

Legal traffic cannot reach the clamp, so the ``overflow`` run writes the
SRAM model of a tap bank directly, by a backdoor write, between two bursts of
one accumulation. The write goes through a package in the model's own file,
so it reaches the same instances on the RTL and on the netlists. The SRAM
models also check in every run that each rising edge at their clock pin
falls in the time step of a rising edge of ``clk``. The netlist runs have no
delays, so the check allows no window.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``delays``
     - Single bursts at delays of 0, 5, 48 and 1,023 with different stream
       orders, each frozen set read in full
   * - ``workload``
     - Sustained traffic, five accumulations of eight bursts, and the figure
       ``burst_cycles``, which must not exceed the 64 cycles of each pass
       (704 at six taps) nor the specification's 1,040. It also gives the
       activity for the power check.
   * - ``count1_hold``
     - One burst an accumulation in hold mode, with the whole frozen set read
       while later bursts wait, and every held swap checked
   * - ``count1_free``
     - One burst an accumulation without hold mode, with reads of taps 44 to
       47 and others bracketed by the swap counter, and a mean swap interval
       within the burst bound of the ``workload`` run
   * - ``dc_offsets``
     - Back-to-back bursts with different sample offsets (DC), among them
       one with every sample at -128, checking the bias of every tap
   * - ``hold_count``
     - Hold mode with four bursts an accumulation, both sets and both buffer
       pairs full while a swap is held, and slow reads of the frozen set
   * - ``core_resets``
     - Core resets alone in mid-burst with an equalizer that keeps sending,
       a write in the first cycle after the reset, and a reset between
       bursts with every register away from its reset value, among them
       ``CONTROL.IRQ_OVERFLOW``. Then, in the same simulation, core resets
       of 1, 10 and 60 cycles on a pending write and a pending read, each
       outcome checked against the register,
       a write right after each reset, and an access that starts during a
       reset. ``+test=core_reset`` and ``+test=short_resets`` run the two
       parts alone.
   * - ``apb_reset``
     - APB resets alone on a pending read and a pending write while bursts go
       on, that an APB reset keeps ``CONTROL.IRQ_OVERFLOW``, and a write in
       the first ``apb_pclk`` cycle after the reset
   * - ``control``
     - Register map, writes refused while busy, stream errors, the interrupt
       enables with a refused ``CONTROL`` write on all three, and a stop
       during a burst whose ``RUN`` and ``CONFIG`` writes must both be
       refused while the capture is still open, followed by a restart
   * - ``random``
     - Random delays, counts, hold settings, stream gaps, grant latencies and
       reads, against the model, in three rounds for each of seeds 1 and 2
       in turn, in one simulation. ``+seed=N`` runs the rounds of seed N
       alone.
   * - ``slow_core``
     - ``clk`` at 6 ns and then 23 ns against the 10 ns ``apb_pclk``, with
       accesses back to back: the register map, writes refused while busy,
       three one-burst accumulations with the frozen set read during the
       next burst's write-backs, and every access within its bound
   * - ``overflow``
     - Six accumulations of two bursts in hold mode. In the first four a
       backdoor write puts values near 2\ :sup:`31` - 1 and -2\ :sup:`31`
       into the active set before the second burst. The run checks the
       clamp at both ends, sums that end exactly at a limit without
       overflow, the flag of each clamped bank and no other,
       ``STATUS.OVERFLOW`` before and after each held swap, and the clear of
       each set's flags by its next accumulation. It sets, keeps and clears
       ``STATUS.OVERFLOW_EVENT``, with ``irq`` low while only ``IRQ_ERROR``
       is enabled and following the flag once ``IRQ_OVERFLOW`` is set, and
       runs held swaps and drops them. It sweeps a ``STATUS`` write of
       0x0000_0101 over the cycles around an overflowing swap until one
       lands in the swap's cycle, and clears ``RUN`` during the last pass of
       an overflowing accumulation, timed against the swap's cycle that the
       sweep found, so that the last bank write comes after the stop. It
       cuts a ``STATUS`` write of 0x0000_0101 with an APB reset alone after
       the bridge has raised its request and before the response, and
       resets each domain alone with an access in the first cycle after the
       reset. Last, it clears ``RUN`` in the first pass of the next
       accumulation, timed against the same swap cycle, once with a plain
       kept set, which it reads in full, and once with an overflowed one.
       The kept set, its flags and ``STATUS`` must stay until the swap of a
       later run, which fills the other set

Every run checks ``PARAMETERS``, ``STATUS.OVERFLOW_EVENT`` and
``CONTROL.IRQ_OVERFLOW`` on each read and ``irq`` with all three terms, and
no swap outside the ``overflow`` run overflows. Each configuration's fault
list holds thirteen faults planted in the RTL, each of which the bench must
catch: ``config_during_stop``, a register file that takes ``CONFIG`` during
a stop (see Verification at 800 ps), and twelve faults in the logic of the
overflow event and its interrupt, named ``eco1_*``, which
``tests/faults/eco1_fault.py`` plants in ``rtl/``.

The sign-off command runs the testbench on the RTL and on the synthesized and
final netlists, and measures coverage (90% of lines and branches) and mutants
(85% of 30 over all modules, 70% of 20 more in control logic). It also checks
equivalence, clock-domain crossings, timing in both modes at the slow and fast
corners, the layout, the power grid, the static drop, DRC and LVS.

The project's own scripts cover what the command does not.

* The formal proof of the saturating adder in ``tests/formal/`` (see
  Arithmetic).
* A scan shift simulation of the scan-inserted netlist that shifts a pattern
  through every chain and checks its length and inversion.
* A short four-state simulation in which no control output (``eq_request``,
  ``apb_pready``, ``apb_pslverr``, ``irq``) is unknown after reset.
* A check in CI that holds the placed design and the flow's settings to the
  floorplan and scan targets (utilization, keep-out, pin edges, macro
  orientation, chains and routing layers).
* The SLVT share of the final netlist and the overflow of the last global
  route.
* An equivalence proof of the final netlist, with its clock tree, repair and
  ECO cells, against the RTL, with ``scan_en`` held at 0. The command's own
  RTL comparison leaves a few registers of the bias unit's multiplier and
  the capture unit's beat sums (25 of 8,668 in release 1.0's layout) to
  random simulation, and this proof covers them. CI proves the placed netlist the same way.
* Every run of the testbench at eight core periods from 0.800 to 0.941 ns,
  on the RTL selection of a design description (``make bench_periods``),
  with a table of verdicts and the stop case's outcomes.

``make bad_inputs`` runs each of these checks on a bad copy of a real output
(a macro in the keep-out, a pin on the wrong edge, a broken chain link, a
register without its reset, an SLVT share of 36%, an overflow line in the
global-route log, an outline grown past its targets) and passes only when
every check fails with its expected message. One more case turns an XOR of
the array into an XNOR in the final netlist and requires the equivalence
proof to fail. It takes about ten minutes, so it runs only when named
(``make bad_inputs BAD_INPUT_CASES=equiv_gate_swapped``). CI runs the cases whose inputs it builds (``make bad_inputs_early``).

Note that the four-state reset simulation runs on the RTL, so it cannot see a
register that loses its reset where the branch taken on an unknown reset
assigns it anyway (``apb_pready`` without its reset, for example, since
``if (reset)`` with an unknown value takes the else branch).
