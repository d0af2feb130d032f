Testbench stop case across core periods
=======================================

The speed grade's whole sign-off of release 1.2 stayed open on one run of
the testbench, ``control``, which failed at 800 ps on both RTL selections.
This record gives the cause, the change to the stop case, and the runs of
the whole bench at eight core periods that followed.

Cause
-----

The stop case clears ``CONTROL.RUN`` while a granted burst is captured and
then writes ``RUN`` and ``CONFIG``, both of which the interface refuses while
the stop is in progress. Each write came a fixed number of APB accesses after
the stop, about 70 ns each, while the capture that keeps ``STATUS.BUSY`` set
lasted about 275 ``clk`` cycles at the case's 50% stream gaps. At 941 ps the
capture outlasted both writes. At 800 ps it ended 186 ns after the stop,
before the ``CONFIG`` write, so the idle block accepted the write as the
interface requires (delay 3, one burst an accumulation, hold mode off). The
case then read a frozen set without hold mode, and a free swap replaced it::

    [14873.2 ns] write 0x000 data 0x00000003 pslverr 1
    [14943.2 ns] write 0x004 data 0x00000003 pslverr 0
    BENCH FAIL at 20668.217 ns: swap 3 bank 0 tap 31 re: expected -937, seen -43

The outcome at a given period depended on where the capture's end fell
against the APB accesses, so it differed between simulators. The old case
failed at these periods (release 1.0's RTL, 2 bursts an accumulation, seed
of the bench as committed):

.. list-table::
   :header-rows: 1

   * - Simulator
     - ``control`` fails at
     - Passes at
   * - The project's simulator (``make bench_periods`` on the old bench)
     - 0.800, 0.820, 0.840 ns
     - 0.810, 0.860, 0.880, 0.900, 0.941 ns
   * - Verilator 5.046, built by hand from the same file list
     - 0.800, 0.810, 0.840, 0.860 ns
     - 0.820, 0.880, 0.900, 0.941 ns

The speed grade's sign-off record of release 1.2 gave 0.80, 0.81, 0.82 and
0.88 ns as failing. That sweep was not repeated in the same form here, so
its set is not confirmed. In every form the ``CONFIG`` refusal went
unchecked at 800 ps.

Fix
---

Only the stop case of ``tb/autonoe_pre_tb.sv`` changed (commit 57548eb). It
now sends its bursts with both stream gaps at 100%, so the equalizer model
sends beats only when its 500-cycle budget forces them, and the capture
stays open until cycle 491 after its grant at every period. The stop and
the three accesses after it end by cycle 352 at 800 ps. The case fails if
the capture has closed before either write ends (``the capture ended before
the writes of the stop``). It prints one progress line with both outcomes
and the cycles at which they ended. If ``RUN`` was taken it stops again, and
if ``CONFIG`` was taken it restores the configuration, so that the frozen
set is read only in hold mode. Nothing else that the bench checks changed.

A deliberate fault, ``tests/faults/config_during_stop.patch``, makes the
register file refuse ``CONFIG`` only while ``RUN`` is set, so it takes the
write during a stop. It is listed under ``[[fault]]`` with ``fails =
"bench"`` in the configuration that all three sign-off configurations share.
The mended case catches it at both periods::

    faults  config_during_stop: caught by bench:run/test=control: BENCH FAIL at 15023.217 ns: CONFIG was written while a stop was in progress (speed grade, 800 ps)
    faults  config_during_stop: caught by bench:run/test=control: BENCH FAIL at 15723.217 ns: CONFIG was written while a stop was in progress (release 1.0, 941 ps)

``make bench_periods`` on copies of both selections with the patch applied
failed with ``FAIL 2 of 24 runs``, the ``control`` run at 0.800 and 0.941 ns,
on the same line. The old case also failed on the fault at both periods, but
only through the wrong tap values that followed (``swap 3 bank 0 tap 32 re:
expected -1325, seen 51`` at 941 ps).

Runs across the period range
----------------------------

``make bench_periods`` and ``make VARIANT=fast bench_periods`` ran the twelve
runs of each design description at each period, 96 runs a selection, with
the period added last as the sign-off command adds it (``slow_core`` sets its
own clocks). Every cell passed. The stop case's line at each period was the
same on both selections::

    stop in progress: RUN write pslverr 1, CONFIG write pslverr 1, 265 and 352 cycles after the grant, capture open until cycle 491

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Release 1.0's selection
     - Speed grade's selection
     - ``RUN`` write ends (cycle)
     - ``CONFIG`` write ends (cycle)
     - Capture ends (cycle)
     - Burst cycles
   * - 0.800
     - 12 of 12
     - 12 of 12
     - 265
     - 352
     - 491
     - 704
   * - 0.810
     - 12 of 12
     - 12 of 12
     - 255
     - 342
     - 491
     - 704
   * - 0.820
     - 12 of 12
     - 12 of 12
     - 258
     - 344
     - 491
     - 704
   * - 0.840
     - 12 of 12
     - 12 of 12
     - 241
     - 324
     - 491
     - 704
   * - 0.860
     - 12 of 12
     - 12 of 12
     - 236
     - 317
     - 491
     - 704
   * - 0.880
     - 12 of 12
     - 12 of 12
     - 230
     - 310
     - 491
     - 704
   * - 0.900
     - 12 of 12
     - 12 of 12
     - 236
     - 313
     - 491
     - 704
   * - 0.941
     - 12 of 12
     - 12 of 12
     - 225
     - 299
     - 491
     - 704

Both refusals are checked at every period, with at least 139 cycles of the
capture left after the ``CONFIG`` write. The same 192 runs, repeated by hand
in Verilator 5.046 builds of the bench and judged by their ``BENCH PASS``
line, all passed, with the same stop lines but for a cycle or two. CI runs
both tables on every landing.

Whole sign-off of the three configurations
------------------------------------------

With the RTL, testbench, flow and configurations of commit 5d806de, and the
builds of this session (rebuilt from an empty build folder), ``make
signoff``, ``make VARIANT=compact signoff`` and ``make VARIANT=fast
signoff`` ran one at a time. Each passed every own check with its bad-input
cases (12, 12 and 13 caught) and ended::

    SIGNOFF PASS autonoe_pre: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS autonoe_pre_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS autonoe_pre_fast: 31 passed; not applicable: frozen, antenna, levels

The fault check now applies, and passed in all three. Every committed view
was equal to the one rebuilt (7 of 7 in each), and every main figure lay
within its record (16 of 16 in each), so ``runs/signoff.csv`` was not
renewed. The speed grade's five rows left ``signoff/pending``, which is
empty.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (and compact)
     - Speed grade
   * - Bench, RTL
     - 12 of 12 runs at 941 ps
     - 12 of 12 runs at 800 ps
   * - Netlist runs (synthesized and final, three random starts and all ones)
     - 24 of 24
     - 24 of 24
   * - Lines
     - 99.18% (606 of 611)
     - 99.20% (623 of 628)
   * - Branches
     - 99.49% (196 of 197)
     - 99.50% (198 of 199)
   * - Mutants, all modules
     - 30 of 30
     - 30 of 30
   * - Mutants, control logic
     - 20 of 20
     - 20 of 20
   * - Fault ``config_during_stop``
     - caught at 941 ps
     - caught at 800 ps
   * - Setup, hold (extracted)
     - +32.1 ps, +7.3 ps (compact +40.0, +8.1)
     - +15.6 ps, +7.4 ps

The branch left uncovered is the same in both selections, the bridge's
core-in-reset branch of its waiting state (``rtl/apb_bridge.sv`` line 116),
with its lines 116 to 120.
Release 1.0's coverage and mutant figures are those of release 1.2, so the
mended stop case lost no coverage.

Clean checkout
--------------

A clean checkout of commit ae54a15 (the files of 5d806de with these
documents), beside the locked limits and with an empty build folder, ran
the three sign-offs again, one at a time. Each rebuilt its design to GDS and
ended as above::

    SIGNOFF PASS autonoe_pre: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS autonoe_pre_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS autonoe_pre_fast: 31 passed; not applicable: frozen, antenna, levels

The three final DEFs were byte-identical to those of the working build. A
second clean checkout of ae54a15 ran CI (``.ci/run`` with an empty home
folder): 20 passed, 0 failed, among them both tables of ``make
bench_periods``.

The speed grade was also judged under the release bars in the working
build (``signoff run signoff/autonoe_pre_fast.toml --release``), which it
failed in release 1.2 on the control run and the checks that need it. It
ended ``SIGNOFF PASS autonoe_pre_fast: 31 passed`` with ``release`` true in
its report and nothing left out. Not run: the release bars on release 1.0
and the compact outline at this commit, since this work cuts no release.
