Autonoe-PRE integration notes
=============================

Autonoe-PRE is a flat ASAP7 hard macro that estimates the channel pulse
response of one carrier from live equalizer traffic. The DSP carries two
instances, one for each carrier, each abutting its carrier's equalizer on its
west edge. This page tells you what you need to place, connect and time it.
The ports and registers are specified in the Autonoe-PRE interface, and the
structure, floorplan and budgets in the Autonoe-PRE specification.

Hand-off
--------

``make handoff`` builds whatever is missing and gathers every view into one
folder, ``build/handoff/autonoe_pre/``. Each view serves the steps below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - View
     - File in the hand-off folder
     - Make target
     - Step and corner
   * - GDS
     - ``gds/autonoe_pre.gds``
     - ``finish``
     - Layout of the macro, for the chip's GDS merge, DRC and LVS
   * - LEF
     - ``lef/autonoe_pre.lef``
     - ``views``
     - Abstract with the outline, pins, supply straps and obstructions, for
       the chip's floorplan, placement and routing
   * - Liberty
     - ``lib/autonoe_pre_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``views``
     - Timing model of the macro in the ``func`` mode, for the chip's
       timing: SS (0.63 V, 100 C) for setup and hold, FF (0.77 V, 0 C) for
       hold, TT (0.70 V, 25 C) for typical figures
   * - Scan netlist
     - ``netlist/autonoe_pre.v``
     - ``views``
     - Final netlist with the scan chains in place, for gate-level
       simulation, equivalence and pattern generation
   * - SPEF
     - ``spef/autonoe_pre_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``views``
     - Parasitics extracted from the routed layout, for timing the block
       flat from its netlist at the corner of the same name
   * - SDC
     - ``sdc/autonoe_pre_func.sdc``, ``_shift.sdc``
     - ``views``
     - Constraints for the ``func`` and ``shift`` modes, for timing the
       block alone with its netlist and SPEF
   * - Scan chains
     - ``scan/chains.json``
     - ``views``
     - Each chain's clock, scan ports, length, inversion and flops in shift
       order, for pattern generation and the tester
   * - Spare cells
     - ``spares/spares.csv``
     - ``views``
     - Each spare cell and revision tie with its place, cluster and tie net,
       for a later metal-only change
   * - Documents
     - ``doc/``
     - none
     - The interface, the specification with its floorplan and clocking,
       the design review and these notes
   * - Model
     - ``model/autonoe_pre.py``
     - none
     - The reference model, for firmware and chip-level tests

The folder's ``manifest.json`` gives each file's size, SHA-256 and make
target, and the commit of the checkout that gathered it. The commit ends in
``-dirty`` when that checkout held uncommitted changes, and a hand-off for the
chip should come from a clean checkout. Check a received copy with
``sha256sum -c SHA256SUMS``. The LEF, Liberty, SDC and scan chain files are
also kept under ``views/`` in the repository, so that a change to any of them
shows in review.

Times in the Liberty and SDC files are in ps and capacitances in fF, the
units of the ASAP7 libraries. The SDC files state no units, so read them
after an ASAP7 Liberty file. Their port delays count from the clock pin of a
register inside the block, as the port budgets do (see Clocks and resets), so
they serve only with the block's own netlist.

The scan netlist is proved equal to the RTL with ``scan_en`` held at 0, by
the equivalence run that ``make signoff`` makes on the final netlist. The
sign-off command's own comparison proves all but a few registers and leaves
those to random simulation (25 of 8,668 in release 1.0's layout, in the bias
unit's multiplier and the capture unit's beat sums), and that equivalence
run covers them.

The Liberty models rest on the typical-only timing of the SRAMs, which they
use at every corner with a 10% derate, and the SPEF has no wiring inside the
SRAMs, which have no real layout. Both are therefore estimates.

Outline and pins
----------------

The outline is a 1.5:1 rectangle, wider than tall, frozen with the RTL at
207.765 x 138.510 um (28,777.5 um\ :sup:`2`) around a core of
205.362 x 136.350 um. The LEF that ``make views`` writes gives the pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``clk``, ``rst_n``, ``eq_sample_*``, ``eq_decision_*``, ``eq_grant``,
       ``eq_request``
     - 326
     - M4 and M6, between y = 48.96 and 82.43 um
   * - South
     - ``apb_*``, ``irq``, ``scan_en``, ``scan_in``, ``scan_out``
     - 117
     - M5, between x = 103.87 and 176.54 um

Place the instance so that its west edge faces the equalizer's stream
outputs. The stream pins sit in the middle band of the west edge, beside the
capture registers.

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``, 19 of each,
1.6 um wide and running north and south over the whole core. Connect them
to the DSP's grid along their length. The specification's 3% static drop on
each rail counts from the cells to these pins, and the block's own drop is
measured by the sign-off run (see the README). The drop of the DSP's grid, up
to the block's M9 pins, adds to it at the cells, so you must keep that drop
within 3% of the supply less the block's measured static drop. The layout
of release 1.7 drops 1.25% on ``VDD`` and 1.10% on ``VSS`` (sign-off run of
the files of commit 75aeae6), as those of releases 1.4 and 1.5 did, so the
DSP's grid may drop at most 1.75% up to the block's pins.

Halo and routing over the block
-------------------------------

The block needs no halo. Its outline keeps 1.08 um between each edge and the
core, and that margin holds only the pins, with the grid ending within
0.05 um of the core. The equalizer can therefore abut the west edge, and chip
cells can be placed up to the other edges.

No chip wire may cross the outline on any layer. The block routes its
signals on M1 to M7 and carries its grid on M8 and M9, and the abstract
obstructs M1 to M9 over the whole outline. Reach each signal pin from
outside the outline on the pin's own layer.

Keep-out
--------

A square in the northeast corner of the outline, a quarter of the outline
height on a side (34.628 um), is reserved for the die's thermal
sensor and process monitor. It holds no rows, cells or macros of the block,
and the block has no wiring on M1 to M3 inside it. Each instance has its own
keep-out. Because it sits at the corner of the outline, wiring to the sensor
or monitor can enter it from the north and east edges.

In the signed-off layout the block has no signal wire inside the keep-out on
any layer, and its M8 and M9 grid crosses it. The abstract leaves the
keep-out open on the device layers and on M1 to M3, so the chip can place
the sensor or monitor there and wire it on those layers. M4 and up stay
obstructed, since a later layout of the block may route signals across the
keep-out on them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What the chip must provide
   * - ``clk``
     - The DSP's core clock, 1.0625 GHz, the same clock as the equalizer's
   * - ``apb_pclk``
     - The APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - Active low, synchronous to ``clk``, from the DSP's synchronous reset
       logic, with 376 ps of the period for its path to the pin
   * - ``apb_presetn``
     - Active low, synchronous to ``apb_pclk``, with 5.0 ns for its path

Drive each clock input with the strength of a BUFx8_ASAP7_75t_R and each data
input with that of a BUFx4_ASAP7_75t_R. Either reset may be asserted alone at
any time. After a core reset the block keeps ``eq_request`` low for 512 cycles
and requests no burst until firmware sets ``CONTROL.RUN``.

The equalizer must keep to the burst handshake. It grants only in a cycle in
which it sees ``eq_request`` high, for exactly one cycle, and it sends both
streams of a granted burst within 512 ``clk`` cycles of the grant before it
grants again.

The equalizer abuts the block, and each path between them splits the period.
Its outputs (the streams and ``eq_grant``) get 376 ps to reach the block's
pins, and ``eq_request`` leaves 424 ps for the wire and the equalizer's
register. Both figures count from the mean clock arrival at the block's
registers, and the block's port registers are clocked within 30 ps or 5% of
the period of that mean, so the clock insertion delay inside the block is
already allowed for. Time the paths between the two blocks from the same mean
arrival, so that the clock tree brings ``clk`` to the port registers of both
blocks together. The APB fabric gets 5.0 ns of the ``apb_pclk`` period each
way. The loads are 4 fF on ``eq_request`` and 8 fF on the ``apb_*`` outputs
and ``irq``.

The Liberty models give the block's clock insertion delay as clock tree path
arcs on ``clk`` and ``apb_pclk``. Balance the chip's clock tree so that the
equalizer's registers receive ``clk`` within that range. Clocked at the
block's ``clk`` pin instead, with no delay on the stream wires, the stream
inputs miss hold, since the Liberty models require them to hold for up to
128 ps at SS and 94 ps at FF after the edge at the pin (``eq_sample_data``,
20 ps slews), far more than a register's clock-to-output. The figures below
are taken at a 20 ps clock slew from the committed views of release 1.7,
written from the layout of the sign-off run of the files of commit 75aeae6.
The early end of the ``clk`` range is the SRAMs' clock pins, which the
layout clocks ahead of the registers that write them. The stream registers
lie inside the range.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ps)
     - ``apb_pclk`` insertion (ps)
     - ``clk`` minimum period (ps)
   * - SS
     - 106 to 280
     - 60 to 71
     - 913.2
   * - TT
     - 81 to 215
     - 46 to 52
     - 647.8
   * - FF
     - 68 to 179
     - 38 to 42
     - 509.1

Scan
----

The block has 16 scan chains. Chains 0 to 14 hold the ``clk`` flops and chain
15 the ``apb_pclk`` flops. Chain c runs from ``scan_in[c]`` to
``scan_out[c]``. For shift, hold ``scan_en`` high and run both clocks at
5.0 ns (200 MHz). The tester's and chip's scan routing get 2.0 ns of that each
way. In functional operation ``scan_en`` must be held low. The scan ports of
chains 0 to 14 then carry the core clock's port budgets (376 ps in, 424 ps
out), so that they never limit the core clock, and those of chain 15 the APB
budgets. ``scan_out`` drives 4 fF, which stands for the DSP's scan network
collecting the chains at the south edge through a short abutted
connection.

Every scan flop has only an inverted output, so a chain inverts the data once
for every flop it passes. A pattern comes out of a chain inverted if the chain
holds an odd number of flops. The chain order and lengths are in the scan
netlist and in ``scan/chains.json``. In release 1.0's outline chains 0 to 14
hold 575 or 576 flops and chain 15 holds 80, 8,715 in all, the 88 spare flops
included (see Spare cells). The speed grade's hold 583 or 584, 8,835 in all,
and the compact outline's follow its own spare count. The two instances give
the chip 32 chains.

Spare cells
-----------

Every layout carries clusters of spare cells, so that a later change can be
made in the metal layers alone (Autonoe-PRE specification, section Spare
cells). A cluster holds two scan flops, three each of NAND2, NOR2 and
inverters, one AOI21, OAI21 and XOR2, a weak and a strong buffer, and its own
tie-high and tie-low cells. Every register lies within 24 um of every cell of
at least one cluster.

The hand-off views carry the spare cell table (``spares/spares.csv``), with
each spare's instance name, kind, cell, place in um, cluster and the tie net
that holds its inputs, and then the eight revision tie cells. Spare gates'
outputs are open. Spare flops sit on the free core clock as sinks of the
clock tree, take 0 from their tie in functional mode, and lie in the scan
chains like every other flop, so a pattern generator sees them as ordinary
scan cells whose D input is constant. They draw clock power and leakage,
which the power figures include.

A metal-only change reconnects spares and moves nothing. It keeps every
instance, the clock tree's sinks and the layers below M1, and it routes on
M1 to M7 outside the keep-out's M1 to M3 blockage. To use a spare flop, cut
its D from the tie net and route the new logic to it; its clock and scan
connections stay.

Revision bits
-------------

``PARAMETERS.REVISION`` (bits 19:16) reads 1. Each bit comes from a pair of
tie cells, ``u_registers.u_revision.gen_bit[i].u_high`` and ``.u_low``, beside
the register file's read data flops, and the read logic is connected to the
cell that gives the bit's value. A metal-only change sets another revision by
moving a bit's load pins to the other cell of its pair, whose net the spare
cell table names. Firmware that must tell layouts apart reads this field.

Interrupt
---------

``irq`` is an active-high level on ``apb_pclk``, driven by a flop. It is high
while a swap, a stream error or an overflow event is pending and enabled.
Firmware clears it through ``STATUS``. It is low while the APB side is in
reset. Route it to the DSP's interrupt controller with 5.5 ns of the
``apb_pclk`` period for the path from the pin.

Firmware
--------

An estimate is started, read and stopped as below. The fields are specified
in the Autonoe-PRE interface, section Registers, and hold mode in its section
Estimate.

#. Write ``CONFIG`` while ``STATUS.BUSY`` reads 0, with the decision delay in
   ``DELAY``, the number of bursts less one in ``COUNT``, and ``HOLD``.
#. Write ``CONTROL`` with ``RUN`` set, and with ``IRQ_SWAP``, ``IRQ_ERROR``
   and ``IRQ_OVERFLOW`` set if you want the interrupt.
#. Wait for ``irq`` or for ``STATUS.FROZEN_FULL``.
#. Read the 512 tap words from 0x800 to 0xFFC and ``STATUS.OVERFLOW``. In
   hold mode no swap replaces the frozen set while you read. Without it,
   compare ``STATUS.SWAP_COUNT`` before and after your reads, and read again
   if it moved.
#. Write 1 to ``STATUS.FROZEN_FULL`` to clear it, which in hold mode lets the
   next swap take place.
#. To stop, write ``CONTROL`` with ``RUN`` clear, and wait until
   ``STATUS.BUSY`` reads 0 before you write ``CONFIG`` or set ``RUN`` again.
   The frozen set and ``STATUS.SWAP_COUNT`` are kept.

A write to ``CONFIG`` while the block is busy, and one that sets ``RUN``
during a stop, end with ``apb_pslverr`` and change nothing. Each access
takes five ``apb_pclk`` cycles, and a tap read that waits for a write-back
six (see the Autonoe-PRE interface, section APB timing).

``PARAMETERS`` bits 19:16 give the design revision, 1. Set
``CONTROL.IRQ_OVERFLOW`` (bit 3) with the other enables to hear of a
saturated estimate by ``irq``. After the interrupt, read ``STATUS``:
``OVERFLOW_EVENT`` (bit 8) shows that a swap brought a frozen set with a
nonzero ``OVERFLOW``, whose flags the same read shows. Write 1 to bit 8 to
clear it, with bit 0 if you clear ``FROZEN_FULL`` too.

Note that ``CONTROL`` bit 3, ``STATUS`` bit 8 and ``PARAMETERS`` bits 19:16
are reserved in release 1.5 and before and read 0 there. Firmware written for
those releases that writes reserved bits as 0 and masks the fields it reads
runs unchanged. One that compares whole ``STATUS`` or ``PARAMETERS`` words
must mask bits 8 and 19:16.

Power
-----

The figures below come from the whole sign-off run of release 1.7's files
(commit 75aeae6), at TT on the sustained workload (30.5 us of traffic at the
signed-off clock periods), beside those of release 1.5 (commit 1af3fb6). The
workload and the clock are the same in both.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.7 (mW)
     - Share
     - Release 1.5 (mW)
   * - Clock network
     - 3.58
     - 7%
     - 3.51
   * - Flops
     - 11.65
     - 22%
     - 11.11
   * - Other logic
     - 14.89
     - 28%
     - 13.98
   * - Eight SRAMs
     - 23.41
     - 44%
     - 23.42
   * - Block
     - 53.54
     -
     - 52.02

Every figure is an estimate. The SRAM figure adds the 15 mW that the
specification states for the SRAMs at full load (3.0 mW for each 64x256 and
1.5 mW for each 128x64) to what their typical Liberty gives (8.41 mW in
release 1.7, 8.42 mW in releases 1.4 and 1.5), so it may count part of their power
twice. The activity comes from a simulation without cell delays, which
leaves glitch power out. The Liberty models carry no power, so take the
block's power from this table.

Release 1.4 gates each SRAM's clock with its chip enable, so a macro is
clocked only in the cycles in which it is read or written, and the bias
unit's registers with their valid flags. The macros' Liberty charges every
clock edge, so their part fell by 15.7 mW. The compact outline and the
speed grade give their own figures in their sections below.

Two instances
-------------

The two instances are identical. Each needs its own equalizer connection, a
4 KB APB window (12 address bits), its own interrupt line and its own 16 scan
chains. Both run on the same core clock and APB clock, and each can be reset
alone.

Compact outline
---------------

The compact derivative (``autonoe_pre_compact``) is the same netlist, with
the same ports, registers, clocks, budgets and firmware sequence, in three
quarters of the outline. Use it where the DSP's floorplan needs the area. Its
macro keeps the cell name ``autonoe_pre``, so a chip uses one outline or the
other. ``make VARIANT=compact handoff`` gathers its views into
``build/handoff/autonoe_pre_compact/``, with the same files and manifest as
above, and its small text views are committed in ``views/compact/``.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact
     - Release 1.0
   * - Outline
     - 179.820 x 119.880 um (21,556.8 um\ :sup:`2`)
     - 207.765 x 138.510 um (28,777.5 um\ :sup:`2`)
   * - Core
     - 177.660 x 117.720 um
     - 205.362 x 136.350 um
   * - West pins (326, M4 and M6)
     - y = 50.06 to 69.04 um
     - y = 48.97 to 81.42 um
   * - South pins (117, M5)
     - x = 89.96 to 152.84 um
     - x = 103.88 to 176.56 um
   * - Keep-out, 34.628 um square
     - (145.192, 85.252) to (179.820, 119.880) um
     - (173.137, 103.882) to (207.765, 138.510) um
   * - Supply straps on M9
     - 16 ``VDD``, 17 ``VSS``
     - 19 of each
   * - Static drop of the block, VDD and VSS
     - 1.25%, 1.09%
     - 1.25%, 1.10%
   * - Drop left for the DSP's grid
     - 1.75%
     - 1.75%
   * - Power at TT on the workload
     - 52.63 mW (52.16 mW in release 1.5)
     - 53.54 mW (52.02 mW in release 1.5)

The keep-out keeps its size, because the sensor and monitor keep theirs, so
on this outline it is 28.9% of the height rather than a quarter. The halo
rules, the routing over the block and the abstract's openings in the
keep-out are those of release 1.0. The compact layout's power splits into
3.32 mW of clock network, 11.15 mW of flops, 14.62 mW of other logic and
23.54 mW of SRAMs (release 1.5: 3.47, 11.19, 13.96 and 23.55 mW), with the
same caveats as above. The figures come from the compact layout's whole
sign-off run with release 1.7's files (commit 75aeae6). Its ``clk`` insertion
in the Liberty models is 118 to 246 ps at SS, 89 to 181 ps at TT and 71 to
145 ps at FF, with a minimum period of 915.3 ps at SS. Its Liberty, SDC
and scan chain views differ from release 1.0's, because the layout and the
chains differ, so take every view from the same outline.

Speed grade
-----------

The speed grade (``autonoe_pre_fast``) runs ``clk`` at 1.25 GHz (800 ps) for
the DSP's faster bin. Its ports, registers, firmware sequence, APB clock,
port budgets, outline, pins and keep-out are those of release 1.0. The
equalizer's budgets stay in absolute time (376 ps in, 424 ps out), so the
paths between the two blocks must meet them at the faster clock. Its macro
keeps the cell name ``autonoe_pre``, so a chip uses one configuration.
``make VARIANT=fast handoff`` gathers its views into
``build/handoff/autonoe_pre_fast/``, and its small text views are committed
in ``views/fast/``. Take every view from the configuration that you place,
since the netlist, the layout, the grid and the chains differ.

The speed grade has been signed off since release 1.3. Release 1.2 handed
it over with its sign-off open on one testbench run. Release 1.4 adds the
clock gates of the power recovery, as in release 1.0, release 1.5 the flow
of the area recovery, and release 1.7 the spare cells and the bank writer's
mend, so its layout and views are new in each.

.. list-table::
   :header-rows: 1

   * - Item
     - Speed grade
     - Release 1.0
   * - ``clk`` period
     - 800 ps
     - 941 ps
   * - ``clk`` insertion at SS, TT, FF (Liberty, 20 ps clock slew)
     - 107 to 278, 83 to 215, 70 to 181 ps
     - 106 to 280, 81 to 215, 68 to 179 ps
   * - ``clk`` minimum period at SS (Liberty)
     - 789.1 ps
     - 913.2 ps
   * - Supply straps on M9
     - 38 ``VDD``, 38 ``VSS``, every 5.4 um
     - 19 of each, every 10.8 um
   * - Static drop of the block, VDD and VSS
     - 0.43%, 0.39%
     - 1.25%, 1.10%
   * - Drop left for the DSP's grid
     - 2.57%
     - 1.75%
   * - Power at TT on the workload
     - 61.98 mW (61.52 mW in release 1.5)
     - 53.54 mW (52.02 mW in release 1.5)

The speed grade's grid has twice the straps on M8 and M9 and twice the M5
straps over the SRAMs, so the block drops far less than its 1.83% share.
The DSP's grid is expected to drop about 1.17% at 1.25 GHz, within the 2.57%
that the block leaves. The power counts the SRAMs at 3.53 mW for each 64x256
and 1.77 mW for each 128x64 at full load, scaled with the clock, and splits
into 4.00 mW of clock network, 13.18 mW of flops, 17.59 mW of other logic and
27.20 mW of SRAMs (release 1.5: 4.07, 13.10, 17.15 and 27.20 mW), with the
caveats of the Power section. Its Liberty describes the layout at 800 ps:
the ``clk`` minimum period at SS is 789.1 ps, where sign-off measured
+18.4 ps of setup slack. The ``apb_pclk`` insertion is that of release 1.0
within a picosecond.

Release 1.6, the overflow interrupt as ECO 1
--------------------------------------------

The overflow interrupt (``STATUS.OVERFLOW_EVENT``, ``CONTROL.IRQ_OVERFLOW``
and ``PARAMETERS.REVISION``) was first made as ECO 1, a change on the routed
databases of release 1.5's three layouts, and released as release 1.6
(Autonoe-PRE specification, section Changes after RTL freeze). From release
1.7 it is part of the RTL of every configuration, and the working tree no
longer holds the ECO's make rules, configurations or views.

In release 1.6 the ports, pins, outline, placement of every release 1.5 cell
and the clock tree are unchanged from release 1.5, so an ECO layout drops
into the same place in the chip. Its scan chains differ: two ``clk`` chains
each hold one more flop and invert once more, which the ECO's chain file
gives.
Release 1.6's ECO layouts and views are rebuilt from a checkout of commit
aec6823 with that commit's make targets. There ``make eco1_handoff``, with
``VARIANT=compact`` or ``VARIANT=fast`` for the other configurations, gathers each
ECO layout's views into its own hand-off folder
(``build/handoff/autonoe_pre_eco1/``, ``_compact_eco1`` and ``_fast_eco1``),
whose manifest names the configuration, and the commit holds their committed
copies in ``views/eco1/`` under each configuration's folder. Take every view
of release 1.6 from that checkout.

The figures below come from the sign-off of each ECO configuration of
release 1.6, which passed again with the same figures once the bench had two
more cases.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (release 1.5 in parentheses)
     - Release 1.0
     - Compact
     - Speed grade
   * - Cells added, removed, moved or resized (goals at most 150, at most 74, 0)
     - 142, 20, 0
     - 132, 20, 0
     - 136, 20, 0
   * - Nets routed again (goal at most 450)
     - 309
     - 298
     - 296
   * - Placed cells
     - 50,876 (50,754)
     - 50,686 (50,574)
     - 52,819 (52,703)
   * - Standard-cell area
     - 8,201.5 um2 (8,192.7)
     - 8,183.6 um2 (8,175.5)
     - 8,549.7 um2 (8,541.4)
   * - Setup slack at SS, extracted
     - +34.1 ps (+34.1)
     - +38.9 ps (+38.9)
     - +17.4 ps (+17.4)
   * - Hold slack at FF
     - +8.9 ps (+8.4)
     - +9.3 ps (+9.3)
     - +8.5 ps (+7.9)
   * - Port-register skew
     - 19.8 ps (19.8)
     - 21.9 ps (21.9)
     - 19.6 ps (19.6)
   * - Static drop, VDD and VSS
     - 1.25%, 1.10% (1.25%, 1.10%)
     - 1.25%, 1.09% (1.25%, 1.09%)
     - 0.43%, 0.39% (0.43%, 0.39%)
   * - Power at TT on the workload
     - 52.02 mW (52.02)
     - 52.17 mW (52.16)
     - 61.53 mW (61.52)
   * - Coverage, lines and branches
     - 99.19%, 98.98%
     - 99.19%, 98.98%
     - 99.21%, 98.99%
   * - Mutants; faults in the new logic
     - 30 of 30 and 20 of 20; 12 of 12
     - 30 of 30 and 20 of 20; 12 of 12
     - 30 of 30 and 20 of 20; 12 of 12

Release 1.5's timing, power and drop figures, given beside release 1.7's on
this page, hold for release 1.6's ECO layouts within the differences above.

Releases
--------

Take the views of one release and one configuration together. Each release
is named by its commit and rebuilds from it with ``make handoff``, and
release 1.6's ECO layouts with ``make eco1_handoff``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Release
     - Commit
     - Contents
   * - 1.0
     - 8ac8ea9
     - Release 1.0's outline at 1.0625 GHz, signed off
   * - 1.1
     - afa33d2
     - Release 1.0 unchanged, and the compact outline, signed off
   * - 1.2
     - cad2683
     - Releases 1.0 and 1.1 unchanged, and the speed grade at 1.25 GHz,
       handed over but not signed off, because one testbench run failed at
       800 ps on the bench's own stop case
   * - 1.3
     - b5384ec
     - The three configurations of release 1.2 with the same layouts and
       views, all three signed off with the mended stop case
   * - 1.4
     - 472d413
     - The three configurations with the SRAM clocks and the bias unit's
       registers gated, about 30% less of the power that the design can
       change, new layouts and views, all three signed off
   * - 1.5
     - c67863c
     - The same RTL with about 60% fewer hold buffers (scan chains by clock
       gate, hold repair after the global route, SRAM gates higher in the
       tree), new layouts and views, all three signed off
   * - 1.6
     - aec6823
     - Release 1.5's three layouts with ECO 1, the overflow interrupt, made
       on the routed layouts; all three configurations signed off from a
       clean checkout, base and ECO

Known limits
------------

This release was signed off with the limits below.

* The SRAMs are models with typical timing only and no real layout. The GDS
  holds ``fakeram7_64x256`` and ``fakeram7_128x64`` as empty cells, so the
  chip must place real SRAM layout in them before its own DRC and LVS. The
  block's DRC and LVS took them as their LEF pins.
* DRC ran on a sample of 59 of the die's 294 windows in the whole sign-off
  (44 of 216 for the compact layout). Two more draws on each layout of
  release 1.4, and four on release 1.0's first layout, found nothing
  either, and one more draw on each layout of release 1.5 (two on release
  1.0's) found nothing, so part of the die is unchecked by the deck. The kit has no antenna rules. It has no LVS deck either, so
  LVS traced the metal and vias of the GDS to the cells' pins without
  extracting devices.
* The three SPEF files come from one extraction with the platform's single
  set of RC rules and differ only in rounding.
* The Liberty models rest on the layout tool's extraction, which reads setup
  about 10 ps worse than sign-off's. Their ``clk`` minimum period at SS is
  913.2 ps, where sign-off measured +37.0 ps of slack at 941 ps.
* The Liberty models cover the ``func`` mode alone, with ``scan_en`` held at
  0, so ``scan_en`` and the eleven APB input bits that the block never reads
  have no arc. Time the shift mode with the netlist, SPEF and shift SDC.
