r11: top-level clock tree, routing and first whole sign-off
===========================================================

The top was taken from placement through a clock tree balanced against the
partitions' insertion delay, global and detailed routing to M7, the ECO stage
and GDS with the eight partitions' GDS merged, on the partition's routed views
of r08. The far row's buses cross the near row on M7, as planned.

The first whole run of ``signoff run signoff/gec_top.toml`` (about 29 minutes
on six cores) gave:

.. code-block:: text

   PASS  placement, size, design, equiv, grid, parasitics, electrical, slack,
         corners, routing, lvs, rtl, bench, macros, coverage, power,
         exceptions, clocks, constrained, sdc, goals
   FAIL  structure    5 of 7 items passed
   FAIL  crossings    6 of 7 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  ir           drop/VDD 2.7834 % (at most 2), 19.5 mV at u_slice7 (401.868, 180.924)
   FAIL  gatesim      0 of 24 items passed
   FAIL  levels       0 of 1 items passed
   ERROR record       0 of 1 items passed

Figures: setup slack 62.6 ps at SS and hold slack 10.4 ps at FF over both
modes, clock skew 31.4 ps and latency 465 ps, 218.6 mW at the workload, 39,115
placed cells of the top's own, 134,617 cells over both levels, no router
violation.

What has been done about each failure since:

- ``mutants`` and ``gatesim`` failed on the RTL and bench of that time. The
  slot-state write and the bench have been fixed (r10, r09), and the top's
  mutant check now passes in CI. Gate-level runs of the top have not been
  repeated.
- ``structure`` and ``crossings`` named the constant tag bits, the unread
  ``ahb_htrans[0]`` and the scan inputs in func mode. Entries with their
  reasons were added to the configuration, not yet run.
- ``levels`` saw the partition's report of an older RTL. The partition has
  since signed off (r09).
- ``ir``: the grid on M8 and M9, fed at 40 um bumps, drops 2.78% at the far
  row's east corner against the 2.0% share. This is open.

The flat timing script (``make flat-gec_top``) reads both levels' netlists and
parasitics at SS and FF in both modes and lists every partition port of all
eight sites against its budget. It reports ports of ``u_slice0`` whose hold
margin in shift at SS falls short of the budget by up to 10.9 ps. This is
open, and is listed in ``signoff/pending`` with the other open items.

Later reruns on the final layout
--------------------------------

After the ECO added one 33 ps buffer at each early partition's clock pin
(partition means within -11.8 to +9.7 ps of the strip) and removed 140 delay
buffers that pushed ``u_slice3``'s inputs over budget, and after the M8 and M9
straps were widened to 2.0 um with each bump feeding its strap over a 16 um pad
(an assumption, since the specification gives only feed points), ``--only``
reruns pass ir (VDD 1.86%, VSS 1.71%), levels, mutants, drc, routing, lvs,
grid, slack (setup +88.8 ps, hold +3.6 ps), clocks, electrical, placement,
macros, power, structure and crossings. Still open: gatesim, which fails from
seed 2 on the output FIFO's assertion in ``u_slice3``'s RTL from the random
start state, and record. The flat timing meets every func budget in all eight
sites (worst margin 21.9 ps) and misses the partition's shift-mode minimum
output delay on ``out_data`` by up to 28.1 ps; the partition's shift minimum
budgets should stay at their func values, since hold does not depend on the
shift period.
