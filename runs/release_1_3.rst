Release 1.3
===========

Release 1.3 carries the three configurations of one flow: release 1.0
(``autonoe_pre``), the compact derivative (``autonoe_pre_compact``) and the
1.25 GHz speed grade (``autonoe_pre_fast``). It is the first release in
which all three are signed off. Its design, flow, testbench and sign-off
files are those of commit 5d806de. Later commits up to the release change
documents only.

Against release 1.2 (commit cad2683), the testbench's stop case times its
writes against the capture, the deliberate fault that leaves CONFIG writable
during a stop is planted by every configuration's sign-off, and the bench
runs at eight core periods on both RTL selections in CI. The RTL,
constraints, flow and limits are unchanged, so each configuration is
expected to rebuild to the final DEF and views of release 1.2.
