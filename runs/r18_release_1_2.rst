r18: release 1.2
================

The release run took a clean checkout with an empty build folder through
``make signoff SIGNOFF_RECORD=--record`` and ``make handoff HANDOFF_RUN=r18``
on 8 threads, and then ran ``signoff run --release`` on the partition and on
the top in the working checkout, on the same layouts. The structure is that
of the specification's Clocking section, as the development runs of r17
built it.

First attempt
-------------

The first attempt, at commit 93448b0, built both levels to GDS and failed the
partition's sign-off on nine checks, all for one cause:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 4 of 17319 loaded nets have no or partial parasitics (unrouted or open?):
              clock_trunk_east, clock_trunk_root, clock_trunk_south, clock_trunk_west
         error run: yosys exited with 1: .../layout/final.v:60598: ERROR: Cannot add cell
              `\clock_trunk_east' because a signal with the same name was already created
   SIGNOFF FAIL gec_slice (not signed off): 19 passed; failed: gatesim, equiv, rtl,
         structure, crossings, power, ir, parasitics, goals

The trunk script gave each buffer and the net that it drives one name, which
a Verilog netlist cannot hold. The top's sign-off was stopped, since its
trunk had the same fault. The nets now take the buffer's name with ``_net``
appended (commit 2b074f0).

The partition's sign-off on the renamed layout then failed two checks:

.. code-block:: text

   fail drop/VDD: 1.013 % (at most 1), 7.09 mV at u_bank3.u_sram_high.u_macro_clock_buffer
   fail power_mw: 26.099 (at most 25.23)

The tree builder had sized 266 of the 280 clock buffers to ``BUFx12f_SL``,
whatever its list said, for its 37.5 ps slew aim at up to 64 pins a leaf.
The clock buffers took 2.21 mW against 1.33 mW in release 1.1, and the SRAM
clock buffer beside the north edge, a copy of such a leaf, set the IR drop.

.. list-table:: Attempts on the partition's power (goal 25.23 mW)
   :header-rows: 1

   * - Attempt
     - Clock buffers
     - Power
     - Result
   * - Release 1.1 (r16), RVT tree
     - 268, 1.33 mW
     - 25.16 mW
     - goal met
   * - Planned structure, tree builder's sizes
     - 280, 2.21 mW (266 ``BUFx12f``)
     - 26.10 mW
     - IR drop 1.013%
   * - Built tree kept from timing repair, LVT list
     - 281, 2.18 mW (257 ``BUFx12f``)
     - 26.06 mW
     - no change: the sizes come from the tree builder
   * - Smaller cluster buffer (``BUFx6f`` and ``BUFx4f``)
     - 275 and 343
     - 26.06 and 26.35 mW
     - the tree builder did not take it
   * - Buffers above ``BUFx8`` barred while the tree is built
     - 287, 1.54 mW (273 ``BUFx6f``)
     - 25.46 mW
     - every other check passes
   * - RVT leaves as well
     - \-
     - \-
     - global routing overflowed by two tracks on two edges, not routed
   * - The release layout with all 283 clock buffers swapped to RVT, a
       probe after the run (same footprints, no new routing)
     - 283, 1.45 mW
     - 25.27 mW
     - still over, with the mean insertion at 219.8 ps against the bound of
       220 ps and the port registers 47.9 ps from the mean
   * - The same with an SLVT list, or an SLVT list up to ``BUFx8`` alone
     - \-
     - \-
     - detailed routing left 235 faults, or global routing overflowed by one
       track

Commit 2b074f0 bars the large buffers while the tree is built and keeps the
built tree from timing repair. The partition's power stays 0.23 mW over its
goal, and the top's total 0.22 mW over its own, since it counts the
partition eight times. Both stand in ``signoff/pending``.

Release run
-----------

The release run, at 2b074f0, passed every line of ``make signoff`` but the
two sign-offs, whose only failures are the power goals (and, at the top, the
check that reads the partition's verdict), in 38 minutes.

.. code-block:: text

   PASS  gds-gec_slice                109 s
   PASS  gds-gec_top                  105 s
   FAIL  signoff-gec_slice            393 s
         SIGNOFF FAIL gec_slice (not signed off): 27 passed; failed: goals; not applicable: lock,
         frozen, antenna, rebuilt, levels, record
         fail power_mw: 25.459 (at most 25.23)
   FAIL  signoff-gec_top             1620 s
         SIGNOFF FAIL gec_top (not signed off): 28 passed; failed: levels, goals; not applicable:
         lock, frozen, antenna, record
         fail gec_slice: build/signoff/gec_slice/report.json says FAIL
         fail power_mw: 218.76 (at most 218.54)
   PASS  power-sum-gec_top              1 s
   PASS  check-gec_slice                1 s
   PASS  check-gec_top                 26 s
   PASS  equivalence-gec_slice          5 s
   PASS  flat-gec_top                  23 s
   PASS  scan-gec_slice                 1 s
   PASS  scan-gec_top                   3 s
   PASS  xcheck-gec_slice               2 s
   PASS  xcheck-gec_top                 4 s
   PASS  hold-buffers-gec_slice         1 s
   PASS  hold-buffers-gec_top           2 s
   PASS  clock-figures-gec_top          0 s
   14 passed, 2 failed

.. code-block:: text

   PASS  partition mean insertion delay from its pin at SS: 167.8 to 176.4 ps (u_slice1), bound 220 ps
   PASS  strip registers' mean clock arrival at SS: 318.1 ps, bound 400 ps
   PASS  partition mean less strip mean at SS: -9.1 to -3.4 ps (worst u_slice3), bound +/-20 ps
   PASS  partition mean less strip mean at FF: -0.5 to +8.3 ps (worst u_slice5), bound +/-20 ps
   PASS  gec_slice: 653 hold buffers placed, at most 700
   PASS  gec_top: 2223 hold buffers placed, at most 3000

The same check on release 1.1's flat timing (r16) fails three of its four
lines:

.. code-block:: text

   FAIL  partition mean insertion delay from its pin at SS: 250.4 to 262.7 ps (u_slice5), bound 220 ps
   FAIL  strip registers' mean clock arrival at SS: 458.5 ps, bound 400 ps
   FAIL  partition mean less strip mean at SS: -6.7 to +23.5 ps (worst u_slice0), bound +/-20 ps
   PASS  partition mean less strip mean at FF: -3.6 to +14.7 ps (worst u_slice7), bound +/-20 ps

``make handoff HANDOFF_RUN=r18`` built all 36 views in 65 s and passed its
checks. Its manifest notes uncommitted changes: the figures that the
recorded sign-off wrote to ``runs/signoff.csv`` in the release checkout.

.. code-block:: text

   PASS  build/handoff/gec_top/gec_top.gds: top gec_top, 8 gec_slice (u_slice0 to u_slice7),
         8 fakeregfile_128x64 in each (undefined), 251 cells, no other undefined or empty
   PASS  every partition port meets its budget and has flat slack in all eight sites
   PASS  36 hand-off views present; 70 files in build/handoff/MANIFEST.txt, commit 2b074f0...

``signoff run --release`` at both levels in the working checkout, on the
same build, failed on the power goals alone. The release bars count a
pending row as a failure.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   FAIL  goals        2 of 3 items passed
         fail power_mw: 25.459 (at most 25.23) [open: ...]
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL gec_slice (not signed off): 29 passed; failed: goals; not applicable: frozen,
         antenna, rebuilt, levels

   PASS  lock         3 of 3 items passed
   PASS  drc          3 of 3 items passed, 1705 s
   FAIL  levels       0 of 1 items passed
         fail gec_slice: build/signoff/gec_slice/report.json says FAIL
   FAIL  goals        5 of 6 items passed
         fail power_mw: 218.76 (at most 218.54) [open: ...]
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL gec_top (not signed off): 30 passed; failed: levels, goals; not applicable:
         frozen, antenna

Hold margins on the release layouts
-----------------------------------

``make hold-gap-gec_slice`` and ``make hold-gap-gec_top`` on the release
layouts and sign-off's tables, at FF. At SS no endpoint of either level lies
within 10 ps of its margin.

.. list-table:: Hold gap, sign-off less the flow's view, at FF (ps)
   :header-rows: 1

   * - Level (ECO margin)
     - Endpoints
     - Min
     - 5%
     - Median
     - 95%
     - Max
     - Margin asked
   * - ``gec_slice`` (6.5)
     - 492
     - -2.89
     - -1.59
     - -0.14
     - 11.20
     - 11.61
     - 3.0
   * - ``gec_top`` (6.5)
     - 2,026
     - -3.69
     - -0.66
     - 1.56
     - 8.68
     - 9.84
     - 4.0

On the release layouts the gap asks for less than the 6.5 ps that the
development layouts of r17 asked for at both levels, and sign-off's hold is
+5.8 ps and +5.6 ps. We keep 6.5 ps, the larger of the two measurements.

Coupling
--------

``make coupling-gec_top`` on the final DEF and parasitics. The 20 longest
signal nets are 143 to 258 um long, and coupling is 3.2% to 63.1% of their
capacitance, 38.8% over all 32,686 signal nets. Ten of the 20 are scan
outputs on their way to the south pins.

Before and after
----------------

.. list-table:: Clock structure and buffers, release 1.1 (r16) against release 1.2 (r18)
   :header-rows: 1

   * - Figure
     - ``gec_slice`` r16
     - ``gec_slice`` r18
     - ``gec_top`` r16
     - ``gec_top`` r18
   * - Cells from the clock pin to a register
     - 5 to 6
     - 5 to 7
     - 10 to 13
     - 10 to 13 (partition pins 3 to 4, against 4 to 5)
   * - Clock cells
     - RVT ``BUFx2`` to ``BUFx24``, 23 ``ICGx1_R``
     - SLVT trunk, 273 ``BUFx6f_SL`` leaves, 23 gates sized to
       ``ICGx5p33DC`` to ``ICGx8DC``
     - RVT ``BUFx2`` to ``BUFx24``, 282 ``ICGx1_R``
     - SLVT trunk, delay line and leaves, 282 ``ICGx1_R``
   * - Mean clock arrival at SS / FF (sign-off)
     - 272.8 / 146.8 ps
     - 173.7 / 111.3 ps
     - 463.8 / 254.5 ps
     - 320.6 / 213.0 ps
   * - Clock skew / port registers from the mean (sign-off)
     - 29.6 / 11.9 ps
     - 66.4 / 37.6 ps
     - 27.7 / 15.0 ps
     - 53.3 / 28.7 ps
   * - Clock power, buffers and gates (sign-off, workload)
     - 1.35 mW
     - 1.63 mW
     - 3.87 mW
     - 3.93 mW
   * - Clock-tree buffers placed
     - 268
     - 287
     - 748
     - 863
   * - Hold buffers placed (bound)
     - 664 (700)
     - 653 (700)
     - 3,114 (3,000)
     - 2,223 (3,000)
   * - Timing-repair buffers
     - 1,396
     - 1,399
     - 5,949
     - 5,402
   * - Placed cells
     - 16,731
     - 16,744
     - 32,901
     - 31,583
   * - Cell area (goal)
     - 2,664.8 um2 (2,700)
     - 2,676.5 um2 (2,700)
     - 5,280.1 um2 (5,400)
     - 5,233.1 um2 (5,400)
   * - Power at the workload (goal)
     - 25.16 mW (25.23)
     - 25.46 mW (25.23, missed)
     - 216.48 mW (218.54)
     - 218.76 mW (218.54, missed)
   * - Setup / hold slack (sign-off)
     - +191.0 / +1.5 ps
     - +203.3 / +5.8 ps
     - +66.5 / +3.0 ps
     - +124.9 / +5.6 ps
   * - Flat setup at SS / hold at FF
     - \-
     - \-
     - +61.4 / +3.2 ps
     - +128.1 / +6.7 ps

The planned trees are shallower in time, not in cells. Their skew across a
level is larger, because the tree builder balances each named net on its own
and the trunk's taps only approximately. The port budgets were derived for
port registers within 30 ps of their level's mean, and the partition's lie
up to 37.6 ps before it. Flat timing shows every port within its budget in
all eight sites.

What was not run: sign-off's check against the locked limits (``lock``),
which needs the limits' source folder, as in every clean checkout.

Run r19 found the partition's extra clock power in its SLVT leaves and its
oversized clock gates, met both power goals, and is release 1.2's release
run.
