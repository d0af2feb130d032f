Autonoe-PRE interface
=====================

Autonoe-PRE estimates the channel pulse response of one carrier from live
traffic. It captures bursts of equalizer input samples together with the
equalizer's sliced 16QAM decisions, correlates the samples against the
conjugate decisions over 64 tap delays for the four polarization pairs, and
accumulates the result over a programmable number of bursts. You read the
accumulated estimate over APB.

This page gives what is seen at the ports and in the registers. It is the
reference for the testbench and the reference model (``model/autonoe_pre.py``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz (1.25 GHz in the speed grade)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous
   * - ``eq_sample_valid``
     - in
     - 1
     - ``clk``
     - Sample beat valid
   * - ``eq_sample_data``
     - in
     - 256
     - ``clk``
     - Eight symbols of both polarizations, see `Sample beat`_
   * - ``eq_decision_valid``
     - in
     - 1
     - ``clk``
     - Decision beat valid
   * - ``eq_decision_data``
     - in
     - 64
     - ``clk``
     - Eight decisions of both polarizations, see `Decision beat`_
   * - ``eq_request``
     - out
     - 1
     - ``clk``
     - A burst can be accepted
   * - ``eq_grant``
     - in
     - 1
     - ``clk``
     - One-cycle grant of a burst
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - ``apb_pclk``
     - APB reset, active low, synchronous
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - Read data, valid while ``apb_pready`` is high in a read
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - Error response, valid while ``apb_pready`` is high
   * - ``irq``
     - out
     - 1
     - ``apb_pclk``
     - Interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; held low in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs; driven low in the RTL, connected at scan insertion

Every input with a timing budget is registered at its pin, and every output
comes straight from a register. A level at an input therefore takes effect one
``clk`` (or ``apb_pclk``) cycle after the edge that samples it, and the block
answers at an output one further cycle later.

Stream formats
--------------

Sample beat
~~~~~~~~~~~

A sample beat carries eight consecutive symbols, lane 0 first in time. Lane
``l`` (0 to 7) occupies bits ``32 l + 31`` to ``32 l``:

.. list-table::
   :header-rows: 1

   * - Bits within the lane
     - Field
   * - 7:0
     - X polarization, I, two's complement
   * - 15:8
     - X polarization, Q
   * - 23:16
     - Y polarization, I
   * - 31:24
     - Y polarization, Q

Decision beat
~~~~~~~~~~~~~

A decision beat carries eight consecutive decisions, lane 0 first. Lane ``l``
occupies bits ``8 l + 7`` to ``8 l``, as X I (1:0), X Q (3:2), Y I (5:4) and
Y Q (7:6). Each two-bit code gives one dimension's level:

.. list-table::
   :header-rows: 1

   * - Code
     - Level
   * - 00
     - -3
   * - 01
     - -1
   * - 10
     - +1
   * - 11
     - +3

Burst handshake
---------------

The block raises ``eq_request`` while it can accept a burst. The equalizer may
assert ``eq_grant`` for one cycle in any cycle in which it sees
``eq_request`` high. After a grant it must send both streams of that burst
before it grants again. Within 512 ``clk`` cycles of its grant it must send:

* 64 sample beats, the burst symbols 0 to 511;
* ``ceil((D + 576) / 8)`` decision beats, where ``D`` is the programmed delay
  (``CONFIG.DELAY``, 0 to 1,023).

Only beats with their valid high count. If the equalizer breaks the
512-cycle rule, the capture unit keeps waiting for the missing beats and
requests no further burst; clearing ``CONTROL.RUN`` does not end the wait, and
a core reset does. The two streams may interleave in any
way and may pause. A beat in the same cycle as the grant does not belong to the
burst.

``eq_request`` falls in the second cycle after a grant and rises again only
after both streams of that burst are complete, so beats of two bursts never
interleave. When the other buffer pair is free, it rises at the fourth ``clk``
edge after the one that samples the burst's last beat. Otherwise it rises one
cycle after the passes of the older buffered burst end, 705 cycles after its
first pass starts. A grant that arrives while ``eq_request`` is low (at the pins) is
ignored. A grant that arrives while a burst is being captured is ignored too,
including a second grant in the cycle right after a grant, when
``eq_request`` is still high at the pins. A beat outside a granted burst, or
beyond the lengths above, is dropped. Each of these cases sets
``STATUS.STREAM_ERROR``.

Decision alignment
~~~~~~~~~~~~~~~~~~

Stream symbol ``p`` of the decision stream (beat ``p div 8``, lane
``p mod 8``) is the decision for burst symbol ``p - 48 - D``. The block drops
the first ``D`` stream symbols and keeps the next 576, the decisions for burst
symbols -48 to 527. The remaining symbols of the last beat are ignored.
Decisions for burst symbols -48 to -1 and 512 to 527 come from the symbols
around the burst and are needed only by the outer taps.

Estimate
--------

For polarization pair ``(a, b)`` and tap ``k`` (-16 to +47), one burst gives

.. math::

   r_{ab}(k) = \sum_{n=0}^{511} s_a(n) \, \overline{d_b(n - k)} - B_{ab}

where ``s_a(n)`` is the complex sample of polarization ``a`` (I + jQ),
``d_b(m)`` the complex decision of polarization ``b``, and the bias term is

.. math::

   B_{ab} = \left( S_a \, \overline{D_b} + 256 \right) \gg 9

with ``S_a`` the sum of ``s_a(n)`` and ``D_b`` the sum of ``d_b(n)`` over burst
symbols 0 to 511. The shift is arithmetic and is applied to the real and the
imaginary parts separately, so each rounds half up. Pairs are numbered as tap
banks: 0 is (X, X), 1 is (X, Y), 2 is (Y, X) and 3 is (Y, Y).

An accumulation is ``CONFIG.COUNT + 1`` bursts. Each component of each tap
adds the bursts' ``r_{ab}(k)`` in a 32-bit signed accumulator that saturates at
-2\ :sup:`31` and 2\ :sup:`31` - 1. A bank's overflow flag is set when any add
into that bank saturates during the accumulation, and stays set until the
next accumulation starts in that set. Legal traffic cannot saturate within
4,096 bursts: one burst adds at most 465,409 to a component (the
specification derives the bound), so 4,096 bursts reach at most
1.91 x 10\ :sup:`9`, below 2\ :sup:`31` - 1. The
clamp is verified by a formal check of the saturating adder (see the
specification).

Two tap sets exist, the active set that bursts are added into and the frozen
set that you read. After the last bank write of an accumulation the sets swap:
the finished estimate becomes the frozen set, ``STATUS.FROZEN_FULL`` is set,
``STATUS.SWAP_COUNT`` increments, and the next accumulation starts in the other
set. The first burst of an accumulation writes its results without adding
the old content.

Hold mode
~~~~~~~~~

With ``CONFIG.HOLD`` set, a swap that falls due while ``STATUS.FROZEN_FULL`` is
set waits until you clear the flag. The block starts no burst of the next
accumulation while the flag is set and the previous accumulation has not yet
swapped, so neither the frozen set nor the finished set waiting to swap is
written. Captured bursts wait in the two capture buffers, and ``eq_request``
stays low once both are full, so no burst is lost and the count stays exact.
A flag clear and a due swap in the same cycle clear the flag first and then
swap, which sets the flag again.

With ``CONFIG.HOLD`` clear the sets swap as soon as an accumulation ends.
Compare ``STATUS.SWAP_COUNT`` before and after reading the frozen set to detect
a swap during your reads.

Throughput
~~~~~~~~~~

The block is built with six taps a pass (``PARAMETERS``), so a burst runs 11
passes of 64 cycles, 704 cycles. With the array idle, a burst's first pass
starts at the fifth edge after the one that samples its last beat. Otherwise it
starts right after the previous burst's passes, and in hold mode not before
the hold check lets it. The burst's last bank write comes 17 cycles after the
passes, 11 x 64 + 17 = 721 cycles after the first cycle of its first pass,
and capture of the next burst overlaps it. The swap (``FROZEN_FULL`` set,
``SWAP_COUNT`` incremented) comes 727 cycles after the first pass of the
accumulation's last burst starts, so at the 732nd edge after the one that
samples its last beat, from idle.
In sustained traffic, with the equalizer granting at once and sending without
pauses, the block accepts one burst every 704 cycles, and the mean number of
cycles between grants must not exceed 1,040.

Registers
---------

All registers are 32 bits wide and word aligned. Reserved bits read 0 and
ignore writes. A write to ``PARAMETERS``, or to the read-only fields of
``STATUS``, is ignored and ends without an error. An access to an address that
is not listed ends with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x000
     - ``CONTROL``
     - read/write
     - 0x0000_0000
   * - 0x004
     - ``CONFIG``
     - read/write while idle
     - 0x8000_0000
   * - 0x008
     - ``STATUS``
     - read, write 1 to clear
     - 0x0000_0000
   * - 0x00C
     - ``PARAMETERS``
     - read
     - 0x0001_0B06
   * - 0x800 to 0xFFC
     - ``TAP``
     - read
     - undefined until the first swap

``CONTROL``
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``RUN``
     - Set to start an accumulation; clear to stop
   * - 1
     - ``IRQ_SWAP``
     - Enables the interrupt from ``STATUS.FROZEN_FULL``
   * - 2
     - ``IRQ_ERROR``
     - Enables the interrupt from ``STATUS.STREAM_ERROR``
   * - 3
     - ``IRQ_OVERFLOW``
     - Enables the interrupt from ``STATUS.OVERFLOW_EVENT``

Setting ``RUN`` while ``STATUS.BUSY`` is clear starts a new accumulation in the
active set and makes the block request bursts. Clearing ``RUN`` stops the
block: ``eq_request`` falls, a burst already granted is captured to its end,
and then every buffered burst and the partial accumulation are discarded.
Passes already started run to their end and write only the active set. The
frozen set, ``STATUS.FROZEN_FULL`` and ``STATUS.SWAP_COUNT`` are kept.
``STATUS.BUSY`` falls once the block is idle. A write that would set ``RUN``
while ``STATUS.BUSY`` is set and ``RUN`` is clear (a stop in progress) ends with
``apb_pslverr`` and changes nothing. Writing ``RUN`` as 1 while it is already
set has no effect.

If a swap is held when ``RUN`` clears (hold mode, ``STATUS.FROZEN_FULL`` set
and the accumulation finished, so ``STATUS.HOLDING`` is set), the held swap is
dropped. The finished set is discarded with the rest, ``STATUS.HOLDING``
clears and ``STATUS.SWAP_COUNT`` does not change. The next run starts in the
same active set, and the frozen set is kept.

An accumulation whose last bank write comes after ``RUN`` clears does not
swap either. Its swap is dropped like a held swap, and the frozen set,
``STATUS.FROZEN_FULL`` and ``STATUS.SWAP_COUNT`` are kept. A run started after
a stop in hold mode does not wait for ``STATUS.FROZEN_FULL`` to be cleared,
because the discarded accumulation needs no swap. Its first accumulation
starts in the set that is not frozen.

``CONFIG``
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 9:0
     - ``DELAY``
     - Decision delay ``D`` in symbols, 0 to 1,023
   * - 27:16
     - ``COUNT``
     - Bursts per accumulation, minus one (0 to 4,095)
   * - 31
     - ``HOLD``
     - Hold mode; reset value 1

A write to ``CONFIG`` while ``STATUS.BUSY`` is set ends with ``apb_pslverr``
and changes nothing, so the delay and count of an accumulation never change
part way through.

``STATUS``
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``FROZEN_FULL``
     - Set by each swap; write 1 to clear
   * - 1
     - ``STREAM_ERROR``
     - Set by a dropped beat or an ignored grant; write 1 to clear
   * - 2
     - ``BUSY``
     - ``RUN`` is set, or a stop has not finished
   * - 3
     - ``HOLDING``
     - A swap is due and waits for ``FROZEN_FULL`` to clear
   * - 7:4
     - ``OVERFLOW``
     - Overflow flags of the frozen set, bank 0 in bit 4
   * - 8
     - ``OVERFLOW_EVENT``
     - Set by each swap after which ``OVERFLOW`` is nonzero; write 1 to
       clear
   * - 31:16
     - ``SWAP_COUNT``
     - Swaps since core reset, modulo 65,536

``PARAMETERS``
~~~~~~~~~~~~~~

Bits 3:0 give the taps per pass (6 in this build). Bits 15:8 give the
passes per burst (11). Bits 19:16 give the design revision, 1. The value is
fixed when the block is built.

``TAP``
~~~~~~~

The frozen set of the four banks. Address bits 10:9 select the bank, bits 8:3
the tap index ``t`` (tap ``k = t - 16``), and bit 2 the component (0 for the
real part, 1 for the imaginary part). The value is the 32-bit signed
accumulator. A write ends with ``apb_pslverr``.

APB timing
----------

The block is an APB slave with wait states. ``apb_pready`` comes from a
register. A read returns the value at the time the core executed it. At the
functional clocks, ``apb_pready`` is sampled high five ``apb_pclk`` cycles
after the edge that samples the setup phase, since each access crosses into
the core clock and back. A tap read that waits for a write-back takes six
(about 4% to 8% of tap reads under sustained traffic). Only one access is outstanding at a time, as APB requires.

Interrupt
---------

``irq`` is high while (``STATUS.FROZEN_FULL`` and ``CONTROL.IRQ_SWAP``) or
(``STATUS.STREAM_ERROR`` and ``CONTROL.IRQ_ERROR``) or
(``STATUS.OVERFLOW_EVENT`` and ``CONTROL.IRQ_OVERFLOW``). It is
registered in the core and synchronized into ``apb_pclk``, so it follows the
status one ``clk`` cycle and then one to three ``apb_pclk`` cycles later.

Overflow event
~~~~~~~~~~~~~~

``STATUS.OVERFLOW_EVENT`` is set at the clock edge of the swap, the edge at
which ``FROZEN_FULL`` is set, ``SWAP_COUNT`` increments and ``OVERFLOW`` shows
the new frozen set, so one read of ``STATUS`` shows the flag together with the
flags that caused it. A swap after which ``OVERFLOW`` is zero leaves the flag
as it is. In hold mode a held swap sets the flag when it runs. A stop that
drops a held swap makes no swap and leaves the flag as it is.

Note that in release 1.5 and before ``CONTROL`` bit 3, ``STATUS`` bit 8 and
``PARAMETERS`` bits 19:16 are reserved and read 0. Firmware written for those
releases never sets ``CONTROL`` bit 3, so its ``irq`` is unchanged, but it may
see ``STATUS`` bit 8 and ``PARAMETERS`` bit 16 set.

Resets
------

Both resets are synchronous to their own clock and registered at the pin, so
a reset takes effect one cycle after its pin falls and lasts one cycle longer
than its pin stays low. Either may be asserted alone at any time. The rules
of this section hold while ``clk`` runs at four to twenty times the frequency
of ``apb_pclk``. Outside that range, the outcome of an APB access near a reset
of either domain alone is not defined.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

All registers of the core domain take their reset values, so ``RUN`` is clear,
the configuration returns to its reset value and every buffered burst and the
partial accumulation are lost. The content of the tap banks is kept but not
defined as an estimate, and ``STATUS.OVERFLOW``, ``STATUS.OVERFLOW_EVENT``
and ``CONTROL.IRQ_OVERFLOW`` read 0. While the core is in reset,
``eq_request`` is low and stream beats and grants are ignored, including
those in the first cycle with ``rst_n`` high again.
``eq_request`` then stays low for a further 512 cycles, the longest time the
equalizer may take to finish a burst granted before the reset, whatever you
write to ``CONTROL.RUN`` meanwhile. Beats that arrive in that time are dropped
and set ``STATUS.STREAM_ERROR``.

APB accesses during and after a core reset:

* An access that is waiting when the core reset starts ends with
  ``apb_pslverr``, unless its acknowledge has already crossed into
  ``apb_pclk``. The bridge ends such an access normally, because it was
  executed before the reset. The bridge decides in the first ``apb_pclk``
  cycle in which it sees either the acknowledge or the core-in-reset flag,
  and where it sees both in the same cycle the error wins. Either way the
  access has no effect that lasts beyond the reset.
* An access that starts while the core is in reset ends with
  ``apb_pslverr`` and is not executed.
* An access that starts within 48 ``clk`` cycles (57 in the speed grade) and
  three ``apb_pclk`` cycles after the core reset ends may still end with
  ``apb_pslverr``, and is then not executed. One that completes without the
  error was executed.
* An access that starts later is executed normally.

APB reset (``apb_presetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB bridge and the interrupt synchronizer reset. ``apb_pready``,
``apb_pslverr`` and ``irq`` are low while the bridge is in reset, and no
access is accepted. The core keeps its configuration and status, including
``STATUS.OVERFLOW_EVENT`` and ``CONTROL.IRQ_OVERFLOW``, and goes on with its
bursts. A core access that was in progress when the APB reset came
completes in the core, and its response is lost. An access in the first
``apb_pclk`` cycle after the APB reset ends is executed normally. ``irq``
shows the status again within three cycles.

Order of events on one resource
-------------------------------

.. list-table::
   :header-rows: 1

   * - Events in one cycle
     - Outcome
   * - ``STATUS`` write clears ``FROZEN_FULL``, and a swap sets it
     - The flag ends set; in hold mode the held swap then runs
   * - ``STATUS`` write clears ``STREAM_ERROR``, and an error sets it
     - The flag ends set
   * - ``STATUS`` write clears ``OVERFLOW_EVENT``, and a swap sets it
     - The flag ends set
   * - Tap read during the write-back of a pass on the same bank
     - The write-back goes first and is never delayed. The read waits for a
       cycle in which the bank is free, at most 10 ``clk`` cycles (2P - 2 at
       six taps a pass), and then returns the frozen set, which the
       write-back never touches
   * - Tap read of a bank in the cycle of a swap
     - The read returns the set that is frozen after the swap
   * - ``CONTROL`` write that clears ``RUN``, and a grant
     - The grant was valid if ``eq_request`` was high at the pins; the burst
       is captured and discarded
