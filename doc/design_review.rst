Autonoe-PRE design review
=========================

The plan in the Autonoe-PRE specification was reviewed before design work.
The reviewers worked concrete cases through it and recomputed its budgets, and
each fault below was shown with its failing case. Rows 1 to 10 come from that
review. Rows 11 to 15 come from a second review, and their fixes are part of
the run control, reset and hold rules in the Autonoe-PRE interface. Later
rows come from the reviews of the compact outline, the speed grade, the
power recovery, the area recovery, ECO 1 and release 1.7.
The specification, the interface and the integration notes contain every
fix.

Runs named in the last column are runs of the testbench, chosen with
``+test=NAME``. The other covers are checks of the sign-off command, flow
checks or the formal proof.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - At four taps a pass with a two-word decision window, every pass needed
       a priming read and took 65 cycles. Sixteen passes then used all 1,040
       cycles, and the last bank write of a burst came about 15 cycles late.
     - Serious
     - Passes alternate direction, the decision window holds four words filled
       one read ahead, and the first pass of a burst is primed from the next
       burst's buffer in the last two cycles of the last pass. At six taps a
       pass the 11 passes take 704 cycles, and the last bank write comes at
       cycle 721.
     - ``workload`` (``burst_cycles`` at most 64 cycles a pass, 704 at six
       taps), ``count1_free`` (mean swap interval within the same bound)
   * - 2
     - A core reset of about 10 cycles met a pending APB write. The core left
       reset, saw the request still high and made the write, while the bridge
       saw the stale core-in-reset flag and reported an error. A reset shorter
       than one ``apb_pclk`` period could also escape the flag synchronizer.
     - Serious
     - The request detector leaves reset as if the request had been seen, and
       the core-in-reset flag is held for 48 ``clk`` cycles after the reset.
       Accesses just after a core reset may end with an error and are then not
       executed (window in row 14).
     - ``short_resets`` (resets of 1, 10 and 60 cycles on a pending read and
       write), ``core_reset``
   * - 3
     - At a count of 1 a set stays frozen for one burst, 704 cycles
       (0.66 us) at six taps a pass, while reading it takes 512 APB reads,
       about 31 us. The set would be overwritten about 47 times during one
       read, and a tap's two halves could come from different estimates.
     - Serious
     - Each swap sets ``STATUS.FROZEN_FULL``. In hold mode, the reset value,
       a due swap waits until the flag is cleared and ``eq_request`` falls
       once both buffer pairs are full. Without hold mode
       ``STATUS.SWAP_COUNT`` shows a swap during the reads.
     - ``count1_hold``, ``count1_free``
   * - 4
     - At a count of 1 taps 44 to 47 of a burst are written during the first
       pass of the next burst. A swap at the burst boundary sent them into the
       new active set as first writes.
     - Minor
     - The result registers carry the set bit and first-burst flag of their
       burst, and the swap follows the last bank write.
     - ``count1_hold`` (frozen sets read in full), ``count1_free`` (taps 44
       to 47 read between swaps)
   * - 5
     - With one set of sum registers, capture of the next burst changed the
       sums while the bias of the current burst was being computed.
     - Minor
     - The sample and decision sums are kept for each buffer pair, and the
       bias unit reads the pair being correlated.
     - ``dc_offsets`` (back-to-back bursts with different sample offsets)
   * - 6
     - The plan counted 330 capture input registers, but the registered
       inputs are 256 + 64 + 1 + 1 + 1 = 323.
     - Minor
     - Figure corrected in the plan.
     - None needed, since no function changes
   * - 7
     - The two decision buffers are 43.2 um tall and the gap between the
       sample buffers is 136 - 2 x 46.8 = 42.4 um. The backs of the decision
       buffers face a few read pins at the inner end of each sample buffer.
     - Minor
     - The channel between the west column and the decision column is wide
       enough for those pins to escape north and south. The decision buffers
       were first abutted; they now stand 2.16 um apart, since the abutted
       pair left one M4 spacing violation at the lower buffer's end pin.
     - Floorplan check in CI, zero global-route overflow around the west
       macros
   * - 8
     - The register-stage budget assumed a plain flop and no derate on the
       clock path. An RVT SDFHx1 at SS takes about 95 ps from clock to output,
       and 5% on 300 ps of unshared insertion costs up to 30 ps, which leaves
       about 710 ps a stage, not 740 ps.
     - Minor
     - Flops and clock buffers are LVT, and the budget is derived again with
       the scan flop and the clock derate.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty,
       within about 5% of the period at the trial netlist
   * - 9
     - Legal traffic cannot saturate a tap accumulator, so no stimulus reaches
       the clamp or the sticky overflow flags.
     - Minor
     - The clamp is proved formally, and the testbench reaches it by a
       backdoor write of near-full values into the tap banks' SRAM models.
     - Formal proof of ``saturating_adder`` in ``tests/formal/``, and the
       ``overflow`` run
   * - 10
     - The platform's stock cell exclusions bar the scan flops and clock
       gates, and the SDFH flops have only an inverted output and no test-cell
       description.
     - Minor
     - The flow sets its own exclusion list, swaps plain flops for SDFH flops
       by script and records the inversion of every chain.
     - Scan check in CI (every flop on a chain, chain count and order), scan
       shift simulation
   * - 11
     - In hold mode the first pass of the next accumulation starts at cycle
       704 of the last burst and writes taps -16 to -11 without reading. The
       swap falls due only after the last write-back, at about cycle 725, and
       can then be held, so the pass could overwrite a finished set.
     - Serious
     - In hold mode the first pass of a new accumulation starts only if the
       previous accumulation has swapped or ``STATUS.FROZEN_FULL`` is clear.
       The sequencer checks this before the pass starts.
     - ``hold_count``, ``count1_hold``
   * - 12
     - A write to the delay or count during traffic could change a burst's
       length part way through and hang capture, or mix two alignments in one
       estimate. The block also requested bursts before firmware had set the
       delay.
     - Serious
     - ``CONTROL.RUN``, clear after a core reset, starts the block.
       ``CONFIG`` can be written only while the block is idle, and a write
       while busy ends with ``apb_pslverr``. A stop finishes the granted burst
       and discards the rest.
     - ``control``
   * - 13
     - After a core reset alone, the rest of a burst granted before the reset
       could be captured as the start of a new burst.
     - Serious
     - The equalizer must finish a granted burst within 512 cycles, and
       ``eq_request`` stays low for 512 cycles after every core reset.
     - ``core_reset``, with an equalizer that keeps sending through the reset
   * - 14
     - After a core reset, APB errors lasted longer than the three cycles the
       plan allowed, because the 48-cycle flag alone is 48 x 0.941 = 45.2 ns,
       4.5 ``apb_pclk`` periods, before its synchronizer. A write reported as
       failed could also take effect.
     - Serious
     - The bridge raises no request while it sees the synchronized flag and
       ends such an access with ``apb_pslverr`` itself. The window is
       specified as 48 ``clk`` cycles (57 in the speed grade) and three
       ``apb_pclk`` cycles after the reset ends.
     - ``short_resets``, ``core_reset``
   * - 15
     - The bias unit moves on to the next buffer pair's sums at cycle 704,
       while the last write-back of the burst runs to cycle 721, so the last
       four kept taps could get the next burst's bias subtracted.
     - Serious
     - The bias unit keeps the terms of each buffer pair, and the result
       registers carry the pair of their burst, which selects its terms until
       its last write-back has finished.
     - ``dc_offsets``

Review of the changed architecture
----------------------------------

The architecture then changed. The array forms code products and leaves
their constant part to the bias term, it runs six taps a pass with a
four-slot decision window, the bias multiplier is digit-serial, and the block
gained run control and a quiet time after a core reset. The specification and
the interface were reviewed again in the same way, and rows 16 to 24 give the
result.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 16
     - Six taps a pass were chosen on a trial placement with 14.4 ps of setup
       slack at ideal clocks. The 70 ps that the register-stage budget keeps
       for skew and the clock derate would make that slack negative.
     - Serious
     - No design change. The choice is judged on propagated clocks. A routed
       and extracted trial at six taps, with scan flops, the clock tree, 5%
       OCV and 28 ps of uncertainty, had +3.1 ps of setup slack at SS in a
       session with the SS view alone.
     - Sign-off slack check, and the flow's figures in ``runs/``
   * - 17
     - An output register clocked about 300 ps after the clock pin would lose
       that insertion delay from its 389 ps to the pin, since the port budgets
       seemed to leave it out.
     - Serious
     - The specification states that every port delay counts from the mean
       clock arrival at the block's registers, which the sign-off command's
       procedure adds at every corner once the tree is built. Port registers
       must be clocked within 30 ps or 5% of the period of that mean.
     - Sign-off checks ``sdc`` and ``clocks`` (port skew), and the slack
       check at both corners, input hold included
   * - 18
     - The 3% static drop was called this block's share, with the chip's drop
       budgeted on top. Two drops that add at the cells cannot both take the
       whole 3%.
     - Serious
     - The project has one level, and its 3% is measured from the block's
       own M9 pins. The Autonoe-PRE integration notes hold the DSP's grid,
       up to those pins, to 3% less the block's measured drop.
     - Sign-off ``ir`` check
   * - 19
     - When the tap bank column does not fit below the keep-out, the
       floorplan's fallback makes the outline taller and the core narrower,
       which changes the core's shape.
     - Minor
     - The fallback keeps the outline at 1.5:1. With the column of
       101.25 um it acts only below about 7,230 um\ :sup:`2` of
       scan-inserted cells, and six taps take about 7,600 um\ :sup:`2`, so
       it does not act.
     - Floorplan check (aspect and utilization)
   * - 20
     - The functional budgets of the scan ports were justified by the
       abutted neighbour on the west edge, while the scan pins are on the
       south edge.
     - Minor
     - Reason restated. The scan ports of chains 0 to 14 carry the core
       clock's budgets so that they never limit it, and their load stands
       for the DSP's scan network at the south edge. Chain 15 takes the APB
       budgets.
     - Sign-off checks ``sdc`` and ``electrical``
   * - 21
     - Run control left two outcomes open: a stop before the last bank write
       of an accumulation, and a restart after a stop in hold mode while
       ``STATUS.FROZEN_FULL`` is still set.
     - Minor
     - The interface states the built behaviour. The late accumulation does
       not swap, and the frozen set, ``STATUS.FROZEN_FULL`` and
       ``STATUS.SWAP_COUNT`` are kept. The restart does not wait for the flag
       and runs in the set that is not frozen.
     - ``control``
   * - 22
     - A second grant in the cycle after a grant, while ``eq_request`` is
       still high at the pins, had no stated outcome.
     - Minor
     - The interface states that any grant during the capture of a burst is
       ignored and sets ``STATUS.STREAM_ERROR``.
     - ``control``
   * - 23
     - The bias unit was described as only adding, while the imaginary part
       needs a difference. Negating the 17-bit sample sum would overflow at
       -65,536.
     - Minor
     - The specification states that the unit negates the 12-bit level sum,
       which fits -1,536 to 1,536 either way, and never the sample sum.
     - ``dc_offsets``, whose bursts include the full-scale cases of the pool
       (every sample at -128)
   * - 24
     - The end of a burst takes 17 cycles (6 + 1 + 10), not 16. At four taps
       a pass this pipeline would finish at 1,024 + 17 = 1,041 cycles, one
       over the budget of 1,040.
     - Minor
     - The burst time is stated as 64 cycles a pass plus 17. Six taps finish
       at cycle 721, 319 inside the budget, and the specification notes that
       four taps would miss it by one cycle.
     - ``workload`` (``burst_cycles`` 704), ``count1_free``

Review of the compact outline
-----------------------------

The compact derivative puts the same netlist in three quarters of the
outline. Its section of the specification was reviewed from the requirements
and that section alone, after the two tap bank arrangements had been built to
global route. The chosen one was routed while the review ran, and no finding
changed its layout. Rows 25 to 28 give the result.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 25
     - In the compact outline the channel between the sample buffers and the
       decision column was given as 8.1 um with 519 tracks. On the site grid
       it is 42.39 - 34.33 = 8.06 um, with 223 M3, 167 M5 and 125 M7 tracks.
     - Minor
     - Figures corrected. The 515 tracks still hold the 265 wires of each
       half at about 51%.
     - Floorplan check; zero overflow at global route, and the escape
       channel's use by layer in the compact run record
   * - 26
     - Four west-column figures of the compact outline were wrong: the gap
       between the sample buffers (21.24 um, not about 24), release 1.0's
       gap (40.68 um, not 42.4), the stack's cover of the two pin edges
       (11.16 and 12.96 um) and release 1.0's pin spacing (0.118 um, not
       0.13).
     - Minor
     - Figures corrected from the built floorplan.
     - Floorplan report of the compact build
   * - 27
     - The array region of the compact outline reached 128 um, where the
       halos of banks 2 and 3 begin, so the bank writer's lanes for those
       banks had no room. The array then fills at least 71% of its window,
       against a 65% average, and the plan gave only the total routing use
       as evidence.
     - Minor
     - The regions give the bank writer a strip in front of banks 2 and 3,
       and the run record measures the array window's use by layer at
       global route against release 1.0.
     - Zero overflow at global route; array window at most 56.3% on any
       layer (compact run record)
   * - 28
     - The compact outline changes two floorplan targets of the requirements
       (46% starting utilization, a keep-out a quarter of the outline
       height) without naming what replaces them, so the floorplan check
       would fail it.
     - Minor
     - The floorplan check takes its targets by outline. The derivative's
       are the die-area goal of its limits (at most 21,583 um\ :sup:`2`) and
       release 1.0's keep-out of 34.628 um, kept because the sensor and
       monitor keep their size. Its starting utilization follows from the
       outline (61.59%).
     - Floorplan check with ``VARIANT=compact``, its bad-input cases
       ``outline_grown`` and ``macro_in_keepout``, and the sign-off goal
       ``die_area_um2``

Review of the speed grade
-------------------------

The speed grade runs the same function at 800 ps in release 1.0's outline.
Its plan was reviewed from the requirements and the plan before any design
work, and rows 29 to 33 give that result. The section Speed grade of the
specification was then written from the first runs and reviewed from the
requirements, that section and the RTL by a reviewer who had not written it.
The reviewer recomputed every budget, followed the burst schedule, a tap
read meeting a write-back and both resets in mid-burst cycle by cycle in
simulations of the speed grade's RTL, and checked the drop arithmetic. Rows
34 to 42 give that result. The section was fixed before the speed grade's
whole sign-off was recorded.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 29
     - The plan took 1,040 cycles as the burst budget. The interface states a
       burst every 704 cycles at six taps a pass, and the testbench fails a
       mean grant interval above 704. A registered pass end that cost one
       idle cycle at each change of pass would give 11 x 65 = 715 cycles,
       which the plan's rule allowed and the workload run fails.
     - Serious
     - Passes stay back to back at 64 cycles, and added stages add latency
       only. The speed grade adds no stage to the array, the sequencer or
       the bank writer, so the last bank write stays at cycle 721, about 62
       cycles before the overflow run's preload.
     - ``workload`` (704 cycles), ``count1_hold``, ``count1_free`` and
       ``overflow`` on the speed grade's RTL at 800 ps; the tail's cycle
       count in the section Speed grade
   * - 30
     - The drop budget left the DSP's grid too little. Release 1.0's 2.01% on
       VSS, 18% higher at 1.25 GHz, is 2.37%, and with the DSP's 1.17% the
       rail drops 3.54%.
     - Serious
     - The block's share is 1.83% per rail, a locked limit. The first build
       on release 1.0's grid dropped 2.19% and 2.36%. The speed grade halves
       the pitches of the M5 straps over the SRAMs and of the M8 and M9
       straps, and drops 0.65% and 0.59%.
     - Sign-off ``ir`` of the speed grade with the scaled SRAM power; the
       drop left to the DSP in the integration notes (2.35%)
   * - 31
     - One added bank-writer stage would put tap 0's write (step 4) on tap
       2's read, since reads take the even steps and writes the odd ones.
     - Minor
     - The bank writer keeps release 1.0's schedule, because none of its
       paths failed at 800 ps. A read that meets a write-back waits at most
       10 cycles.
     - The testbench's bound on every APB access, which allows 10 cycles of
       tap wait, in the runs that read taps while bursts run
       (``count1_hold``, ``count1_free``, ``hold_count``, ``random``) at
       800 ps; the review measured the longest wait at 10 cycles
   * - 32
     - The plan's filter of paths to work on (within about 105 ps of release
       1.0's worst) missed paths that lose the full 141 ps, such as one at
       +139 ps that ends at -2 ps.
     - Minor
     - Release 1.0's RTL was taken through the flow at 800 ps first, and
       every failing end was listed by unit, with the paths of each unit
       under 50 ps.
     - The first speed grade runs (two builds, placement and global route
       before and after repair)
   * - 33
     - A parameter set only in synthesis would leave the bench, coverage and
       mutants on release 1.0's pipeline, and the core-in-reset flag's 48
       cycles last 38.4 ns at 800 ps, less than the four ``apb_pclk``
       periods that the specification gives as its reason.
     - Minor
     - The define ``AUTONOE_FAST`` in the speed grade's design description
       selects the stages for synthesis, both equivalence proofs, the reset
       simulation and the sign-off function checks. The flag is held for 57
       cycles, 45.6 ns.
     - ``core_resets`` at 800 ps (resets of 1, 10 and 60 cycles); the
       placed and final netlists proved equal to the RTL with the define
   * - 34
     - The testbench's ``control`` run fails at 800 ps on both RTL
       selections (seeds 1 to 3): the block's stop ends before the bench's
       ``CONFIG`` write, the write is accepted as the interface requires,
       hold mode clears, and the bench reads a frozen set that a second
       swap replaces.
     - Serious
     - The design is not changed. The bench's stop case holds its capture
       open until cycle 491 after the grant, so that its ``RUN`` and
       ``CONFIG`` writes end inside it at every period, fails if the
       capture closes first, and follows the outcome of each write.
     - ``control`` on both selections at 0.800, 0.810, 0.820, 0.840, 0.860,
       0.880, 0.900 and 0.941 ns (``make bench_periods``), and the fault
       ``config_during_stop``, caught at 800 and 941 ps
   * - 35
     - "141 ps from every stage" does not hold for the register stage after
       the derate, which loses 134 ps (711 to 577 ps), and the 941 ps
       figure was 711, not 710.
     - Minor
     - The section says 141 ps before the derate and 134 ps after it, and
       the Timing section gives 711 ps.
     - Recomputation; sign-off setup slack
   * - 36
     - The SRAM and port budgets leave out the 5% data-path derate that the
       constraints apply (415, 550, 324 and 236 ps with it).
     - Minor
     - The section states that these rows are raw time and gives them
       after the derate.
     - Sign-off slack and port checks
   * - 37
     - The bias readiness figures used another cycle count than the
       Arithmetic section, and named the bank write where the bias step two
       cycles earlier takes the term.
     - Minor
     - Stated in the Arithmetic section's count: stored at cycle 53, taken
       at cycle 73, 20 cycles left (22 in release 1.0).
     - ``workload``, ``dc_offsets``, ``count1_free`` at 800 ps
   * - 38
     - The overflow run's preload is 785 cycles after the capture ends, two
       cycles before the first read, so it comes about 62 cycles after the
       last bank write, not 64.
     - Minor
     - Figure corrected.
     - ``overflow`` at 800 ps (50.0 ns from the last write to the preload)
   * - 39
     - The bias unit's 31-bit part sum with its load is a one-cycle loop
       too, in the unit whose paths failed, and the section called the pass
       accumulator the only one.
     - Minor
     - The section names the loop and its slack in the speed grade's
       layout (+95.7 ps, and +81.9 ps into the bias store).
     - Sign-off slack of ``u_bias_unit.part_sum`` and ``bias_store``
   * - 40
     - Figures derived from the period elsewhere in the specification were
       not derived again (burst and frozen-set times, the acknowledge's
       4 ns, the budgets' shares of the period, the port registers'
       window), and the interface gives ``clk`` at 1.0625 GHz.
     - Minor
     - A table in the section gives each at 800 ps, and the interface's
       port table names the speed grade's clock.
     - Document check
   * - 41
     - The scaled SRAM power and the DSP's 1.17% are rounded up without
       saying so (1.765 mW, 1.165%).
     - Minor
     - The section says so. Both roundings are on the safe side.
     - Sign-off ``ir`` reads the locked figures
   * - 42
     - The section left out what the denser grid costs in routing, and
       claimed that the bank writer's paths came within a few picoseconds,
       which no record showed.
     - Minor
     - The layers' use at global route is given, and the bank writer claim
       is replaced by what was measured (no end within 20 ps).
     - Overflow check; ends by unit in the first speed grade runs

Review of the power recovery
----------------------------

The section Power recovery of the specification was reviewed before its RTL
changes, by a reviewer who had not written it and who read only the
requirements and that section. The reviewer worked a burst's start and end,
a stop mid-burst, a reset of each domain alone, scan shift, hold-mode reads
and back-to-back bursts through the plan, and recomputed its gains. Rows 43
to 47 give the result.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 43
     - The section did not say which of the bias unit's flops sit under its
       pipeline gate. With the step counter under the gate, a burst start
       would set the first valid flag while the operand registers got no
       edge, and the first term of every burst would be taken from the
       previous burst's operands.
     - Serious
     - The counter, the buffer pair and every valid flag stay on the free
       clock. The gate clocks only the stage registers and is enabled while
       the counter runs or a stage is valid, so the operand registers first
       load at the edge after the start, as before.
     - Runs ``dc_offsets``, ``workload`` and ``core_resets`` (every tap
       against the model); mutants; final-netlist equivalence
   * - 44
     - Gains were rounded or taken from the wrong shares: 15.7 mW for
       15.8 mW in release 1.0, and 0.8 mW for about 0.7 mW in the speed
       grade's bias unit, which works longer at 800 ps.
     - Minor
     - Recomputed from the measured shares. The speed grade's 17.68 mW of
       SRAM power at full load is the locked 3.53 and 1.77 mW, rounded up
       from 17.64 mW.
     - Sign-off ``power`` of each configuration
   * - 45
     - A reset asserted inside the gate latch's setup window would give a
       macro a runt clock pulse while its address and write enable change,
       so the contents would not be kept.
     - Minor
     - None needed. The core reset is registered at its pin and reaches
       every flop at a clock edge, so the enables change only at edges. The
       section says so.
     - Four-state reset simulation; run ``core_resets``
   * - 46
     - The section said that the core's enables do not depend on the APB
       side, but tap reads start there.
     - Minor
     - Reworded: a tap read reaches a bank only through the register
       file's request in the core domain, and the gate follows the bank's
       enable.
     - Run ``apb_reset``
   * - 47
     - The section gave no slack for the three paths that the gates move:
       the enable at the gate, the macro's read stage and its input hold.
     - Minor
     - The run record gives their slack at SS and FF before and after, and
       the clock tree's repair and the ECO stage size the gates.
     - Sign-off slack at SS and FF; the power recovery run record

Area recovery review
--------------------

The section Area recovery of the specification was reviewed before the flow
changed, by a reviewer who had no part in it and was given only the
requirements and that section. The reviewer worked the clock tree, the scan
chains, the SRAM gates, the port-register skew and the slack at both corners
in both modes through the plan, and recomputed its figures against the
goal. Rows 48 to 58 give the result.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 48
     - Nothing in the plan kept an SRAM gate off a gated net. A gate hung
       below the capture unit's data gate would clock the sample buffer
       only while both enables are set, and a pass would read a held word.
     - Serious
     - The search for the gate's net follows buffers of the register tree
       only. The clock tree stage now stops unless each macro's clock
       passes exactly its own gate from the ``clk`` port; it stopped when a
       gate was connected below the data gate on purpose.
     - Clock tree stage check; sign-off ``gatesim`` and ``bench`` on the
       final netlist
   * - 49
     - Read strictly, the goal asks the cells and area to fall by at least
       what the removed buffers took. The compact outline falls 173 cells
       and 21.4 um2 short, and release 1.0 4.6 um2 short.
     - Serious
     - The goal is stated that way and the section gives the miss and its
       cause, the repair cells that the clock tree stage no longer takes
       out and the cells that hold repair sizes up.
     - The area recovery run record; README
   * - 50
     - Fewer cells raise the SLVT share, and the plan gave none.
     - Serious
     - The section gives the share of each configuration (9.3, 10.3 and
       10.6% against 35%).
     - Own SLVT check
   * - 51
     - Longer chains, hold buffers after the global route and longer SRAM
       clock wires could overflow, and the plan gave no figure.
     - Serious
     - The section gives the overflow (0 in all three) and use.
     - Own overflow check on the final route
   * - 52
     - The plan did not say which modes and corners the global route
       stage's hold repair sees; the equalizer inputs fail at SS and the
       shift hops are shift paths.
     - Serious
     - The stage times the flow's constraints with ``scan_en`` free at SS
       and FF together, as the clock tree stage did. The section gives the
       sign-off slack by mode and corner.
     - Sign-off ``slack``, 36 items in each configuration
   * - 53
     - The port-register skew had no figure, with the input registers
       31 ps after the mean at SS on estimated wires.
     - Minor
     - The section gives the sign-off figure against the 5% limit.
     - Sign-off ``clocks``
   * - 54
     - Ordering by gate might end a chain on a synchronizer's first stage,
       and the hand-off might not follow the new order.
     - Minor
     - None needed in the flow: a synchronizer pair is one unit in the
       order and the stitching stops if a chain ends on a first stage. The
       chain file, netlist and shift simulation come from the reordered
       layout. The section says so.
     - Own chains check and scan shift simulation; sign-off ``rebuilt``
   * - 55
     - The new SRAM clock wires had no length or slew figure.
     - Minor
     - The section gives the longest wire (86.6 um) and slowest edge
       (88.4 ps at SS).
     - Sign-off ``electrical`` and ``clocks``
   * - 56
     - The release 1.4 table's compact column sums to 5,478, the gate order
       removed 1,968 shift buffers but the total fell 1,743, and the kept
       layouts had no table by end.
     - Minor
     - Shared buffers are counted in shares and rounded; those shared with
       a functional end stay with it once the shift end needs none. The
       section gives the kept layouts by end.
     - The area recovery run record
   * - 57
     - The enables were said to meet setup one level earlier, where the
       gate moved two levels, with no earlier figure.
     - Minor
     - Corrected, with release 1.4's figures beside the new ones.
     - Sign-off ``slack``
   * - 58
     - "Release 1.0" names both a release and a configuration.
     - Minor
     - Kept, since the project names the full-size configuration so
       throughout; the section says so once.
     - None needed

Review of ECO 1
---------------

One reviewer got the requirements and the specification's section ECO 1 (as
it stood at commit 3d81ecd) only, and worked through it the cases of the change request: a set and a
clear in one cycle, held swaps, stops, each reset alone in mid-traffic and
the first access after it, old firmware, the new paths' timing at both
corners and modes, the scan chains and the frozen cells. Rows 59 to 71 give
the result.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 59
     - The repair covered only paths through the new logic, while the new
       cones load 80 existing nets and two clock leaves gain a sink, so
       an old path near its limit could go negative unrepaired.
     - Serious
     - The repair times the whole design on extracted wires and repairs
       every path under the ECO margins, old or new, with new cells only.
       The mode timing of each configuration before and after is in the
       record: the worst shift-mode setup slack fell 7 to 15 ps at SS and
       3 to 7 ps at FF and stays above 100 ps, and the functional-mode and
       hold worst slacks moved at most 0.2 ps.
     - ECO mode timing; sign-off ``slack``
   * - 60
     - Repair buffers came after the only legalization and routing, so
       they would be left unplaced or move old cells.
     - Serious
     - The section now gives the order the script follows: the repair
       cells are legalized alone with the old cells locked again and
       their nets routed, and fill comes last.
     - Sign-off ``frozen`` (0 moved), ``placement``, ``routing``
   * - 61
     - Fillers renamed by site would count as removed or resized cells,
       or hide changes.
     - Serious
     - The frozen comparison leaves fillers out; the section says so and
       the ECO report lists the fillers taken out and placed again as a
       figure of its own.
     - Sign-off ``frozen``; the ECO record
   * - 62
     - Firmware that compares the whole PARAMETERS or STATUS word, or
       writes ones to reserved bits, sees a change, while the section
       said old firmware saw none.
     - Serious
     - The section states the three changes plainly and the condition
       (reserved bits written as 0, fields masked) under which firmware
       sees none. The revision stays in PARAMETERS, as the change request
       asks.
     - ``+test=control`` and every run's PARAMETERS check
   * - 63
     - An APB reset alone during an access that has reached the core was
       not specified for the new bits.
     - Serious
     - The section applies the interface's rule: such an access completes
       in the core and its response is lost, so a clearing write still
       clears the flag.
     - ``+test=overflow`` (APB reset in mid-traffic, first access after
       it, a STATUS write of 0x101 cut by an APB reset); fault
       ``eco1_event_clear_cut``
   * - 64
     - A STATUS write of 0x101 during a held swap of a set that did not
       overflow leaves FROZEN_FULL set and the event flag clear, which
       the text did not say.
     - Minor
     - The outcome is given for each flag, and the held swap runs in the
       clearing cycle.
     - ``+test=overflow`` (held swaps 2 and 6)
   * - 65
     - The flag's outcome at a stop that meets a held swap or the end of
       an accumulation was not stated.
     - Minor
     - The flag follows the swaps exactly; the interface's run control
       drops a held swap and an accumulation that ends after RUN clears,
       and neither sets the flag.
     - ``+test=overflow`` (dropped held swaps, RUN cleared in the last
       pass of an overflowing accumulation); fault
       ``eco1_event_after_stop``
   * - 66
     - A CONTROL write waiting at a core reset had two possible outcomes
       for the enable.
     - Minor
     - The section applies the interface's rule: the access has no effect
       beyond the reset, so both bits read 0 after it.
     - ``+test=overflow`` (core reset during a burst),
       ``+test=core_resets``
   * - 67
     - The configuration gate's enable was not given, so the enable might
       never be clocked or reset.
     - Minor
     - The section gives the gate's enable: core reset and every executed
       CONTROL or CONFIG write.
     - ``+test=core_resets``, ``+test=control``; fault
       ``eco1_enable_no_reset``
   * - 68
     - Both new flops could join one chain, the chains' inversion
       changes, and a split hop could strand its buffers.
     - Minor
     - The section gives the chains that grew (two different ones in each
       layout, longest 571 and 579), that the chain file records the
       inversion, and that the new flop takes the hop's last net, so no
       buffer is stranded.
     - Own scan shift simulation on the ECO netlist; sign-off ``frozen``
   * - 69
     - The nets bound was not derived from its parts and could be missed
       with 74 removed cells, and slack, SLVT and the compact cone count
       were missing.
     - Minor
     - The bound is derived from the cones' leaves and the old cones'
       nets (364, 450 with the router's neighbours); slack at least 0,
       the SLVT limit and each configuration's cone count are given.
     - Sign-off ``goals``, ``slack``; own SLVT check
   * - 70
     - Paths into the tap banks' read data rest on typical-only macro
       timing, and were not marked as estimates.
     - Minor
     - Marked as estimates.
     - None needed
   * - 71
     - Colons and dashes outside lists, clauses in parentheses and
       several 'X, so Y' sentences.
     - Minor
     - Rewritten.
     - None needed

Review of release 1.7
---------------------

One reviewer got the requirements and the specification's new and changed
sections for release 1.7 only (the overflow event in the function and
register text, resets, scan and clock gating, spare cells, and the change
list), and worked through them the cases of a spare flop's timing in both
modes and corners, chain lengths and order, equivalence with cells that
drive nothing, the revision ties through synthesis and the flow, the
keep-out, the compact outline's density, the spare flops' power, the frozen
check of a later metal-only change, and each reset alone. Rows 72 to 80 give
the result.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 72
     - The rule bounded a register's distance to a cluster's centre, while
       the path it was derived from runs to a cell up to 4 um from the
       centre, back to a second register, and along a routed wire longer
       than the Manhattan distance. At 29 um the two legs cost 62 ps
       against 58 ps.
     - Serious
     - The derivation now takes both legs to the farthest cell of the
       cluster and a tenth for detours, which gives 24 um from a register
       to every cell of a cluster. The stage counts reach to 20 um and
       stops if legalization moves a cell more than 4 um. The check
       measures to every cell.
     - Floorplan and scan check in CI (worst 22.0, 22.7 and 22.3 um);
       bad-input case ``spare_cluster_removed``
   * - 73
     - Synthesis or a tie-fanout repair could fold the revision constants
       into the read logic or drop the unused tie cells, and nothing would
       notice.
     - Serious
     - Synthesis keeps the wrapper's cells (dont_touch on the instance),
       the flow runs no tie-fanout repair, the spare stage locks them and
       sets dont_touch on the cells and their nets, the spare cell table
       lists them, and the check holds each bit to one loaded cell and one
       open partner.
     - Floorplan and scan check; bad-input case ``revision_tie_swapped``
   * - 74
     - Release 1.7 takes ECO 1 into the RTL, so the checkout no longer
       rebuilds ECO 1 on release 1.5 with its frozen comparison.
     - Serious
     - None. Release 1.7 is a new base with its own freeze, and release
       1.6 (release 1.5's layouts with ECO 1) stays buildable from commit
       aec6823, as the change list and the README say.
     - Release 1.6's clean-checkout sign-off (release record 1.6)
   * - 75
     - The power goal of 0.2 mW for the spare flops left too little for
       realistic clock-pin energy at 1.25 GHz, and the derivation took the
       clock trees as a few mW.
     - Minor
     - The goal is 0.3 mW at TT, derived from the Liberty's clock-pin
       energy (about 1.5 fJ a cycle with pin and leaf wire) for about 90
       flops at 1.25 GHz.
     - Sign-off ``power``, reported in the spare cell record
   * - 76
     - A synchronizer's first stage followed by a spare flop in mid-chain
       would drive the scan path.
     - Minor
     - None needed in the flow: the stitch stage takes both stages of a
       synchronizer as one unit, so a first stage always drives its own
       second stage. The section now says so.
     - Floorplan and scan check on the stitched layout; sign-off
       ``crossings``
   * - 77
     - A cluster of two NAND and two NOR could not hold a register bit with
       its set, clear, read and interrupt terms, and the plan claimed a
       two-bit change in one cluster.
     - Minor
     - Three each of NAND, NOR and inverters (18 cells a cluster). The
       section now says that a change the size of the overflow event takes
       two neighbouring clusters.
     - Floorplan and scan check (cells of each cluster)
   * - 78
     - The greedy cover had no exit when a register lay beyond every
       candidate site.
     - Minor
     - The stage stops with the registers that no site reaches. The
       compact outline hit it and now uses a 2 um grid (spare cell
       record, trials 3 to 7).
     - Spare stage
   * - 79
     - The frozen check of a later metal-only change was not defined, so a
       change that added a repair buffer could pass as metal-only.
     - Minor
     - The section defines it: every instance kept with its cell, place and
       orientation, none added, spare buffers for repair, the clock sinks
       as a set, M1 to M7 outside the keep-out's blockage.
     - None until a metal-only change is made
   * - 80
     - An access waiting at a core reset could be executed and still end
       with ``apb_pslverr``, which the text ruled out.
     - Minor
     - The text now says that it may end with the error whether or not it
       was executed, and that either way it has no lasting effect.
     - Bench ``core_resets``
