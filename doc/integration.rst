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

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Layout of the macro
   * - LEF
     - Abstract with the outline, pins, supply straps and obstructions
   * - Liberty
     - Timing model of the macro
   * - Scan netlist
     - Final netlist with the scan chains in place
   * - SPEF
     - Parasitics extracted from the routed layout
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes
   * - Documents
     - The interface, the specification with its floorplan and clocking,
       the design review and these notes
   * - Model
     - The reference model, ``model/autonoe_pre.py``

Every view is built by make from a checkout of the repository. The README
lists the targets.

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
   * - West
     - ``clk``, ``rst_n``, ``eq_sample_*``, ``eq_decision_*``, ``eq_grant``,
       ``eq_request``
     - 326
   * - South
     - ``apb_*``, ``irq``, ``scan_en``, ``scan_in``, ``scan_out``
     - 117

Place the instance so that its west edge faces the equalizer's stream
outputs. The stream pins sit in the middle band of the west edge, beside the
capture registers.

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``. Connect them
to the DSP's grid along their length. The specification's 3% static drop on
each rail counts from the cells to these pins, and the block's own drop is
measured by the sign-off run (see the README). The drop of the DSP's grid, up
to the block's M9 pins, adds to it at the cells, so you must keep that drop
within 3% of the supply less the block's measured static drop. The signed-off
layout drops 1.87% on ``VDD`` and 2.01% on ``VSS``, so the DSP's grid may
drop at most 0.99% up to the block's pins. The eight SRAMs take 15 mW in all
at full load (estimate), and the whole block 68.8 mW at TT on the sustained
workload (estimate, since the SRAM views are typical only).

Keep-out
--------

A square in the northeast corner of the outline, a quarter of the outline
height on a side (34.628 um), is reserved for the die's thermal
sensor and process monitor. It holds no rows, cells or macros of the block,
and the block has no wiring on M1 to M3 inside it. Each instance has its own
keep-out. Because it sits at the corner of the outline, wiring to the sensor
or monitor can enter it from the north and east edges.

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
netlist. The two instances give the chip 32 chains.

Interrupt
---------

``irq`` is an active-high level on ``apb_pclk``, driven by a flop. It is high
while a swap or a stream error is pending and enabled, and firmware clears it
through ``STATUS``. It is low while the APB side is in reset. Route it to the
DSP's interrupt controller with 5.5 ns of the ``apb_pclk`` period for the path
from the pin.

Two instances
-------------

The two instances are identical. Each needs its own equalizer connection, a
4 KB APB window (12 address bits), its own interrupt line and its own 16 scan
chains. Both run on the same core clock and APB clock, and each can be reset
alone.
