Release 1.4
===========

Release 1.4 carries the three configurations of one flow: release 1.0
(``autonoe_pre``), the compact derivative (``autonoe_pre_compact``) and the
1.25 GHz speed grade (``autonoe_pre_fast``), each with about 30% less of the
power that the design can change than in release 1.3. Its design, flow,
testbench and sign-off files are those of commit d1b354f. Later commits up
to the release change documents only.

Against release 1.3 (commit b5384ec), each SRAM wrapper gates its macro's
clock with the chip enable, the bias unit's registers sit under two clock
gates, the clock tree script places each SRAM gate beside the buffer whose
input net it shares, and the final-netlist equivalence rule follows its
netlist. The testbench, its cases and the locked limits are unchanged. The
layouts are new, and the working build's sign-off runs of d1b354f
(``runs/power_recovery.rst``) renewed the committed views and
``runs/signoff.csv``. Each configuration is expected to rebuild to the final
DEF of those runs.
