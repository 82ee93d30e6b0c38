r19: release 1.2, partition clock power
=======================================

Release run r18 met every bound of release 1.2 but the power goals of
release 1.1, 25.46 mW against 25.23 mW at the partition and 218.76 mW
against 218.54 mW at the top. These runs found where the partition's
planned tree spent its power, changed the cells that the tree builder may
use, and ended in a second release run of 1.2.

Where the power went
--------------------

Sign-off's instance table of r18 against r16 (TT, the workload's activity),
by class of clock cell:

.. list-table:: Partition clock power by class (mW)
   :header-rows: 1

   * - Class
     - r16 (RVT tree)
     - r18
   * - Leaves behind the 23 gates
     - \-
     - 232 ``BUFx6f_SL``, 0.82
   * - Leaves on the tap nets
     - \-
     - 41 ``BUFx6f_SL``, 0.32
   * - Clock gates
     - 23 ``ICGx1_R``, 0.02
     - 16 ``ICGx5p33DC_SL``, 6 ``ICGx6p67DC_SL``, 1 ``ICGx8DC_SL``, 0.08
   * - Trunk and delay buffers
     - \-
     - 6, 0.15
   * - SRAM clock buffers
     - \-
     - 8, 0.25
   * - All clock buffers and gates
     - 291, 1.35
     - 310, 1.63

Every gate drives exactly one buffer, the first of its leaves, a few um
away, and the tree builder had still sized each to ``ICGx5p33DC`` or more
in SLVT. Such a gate's clock pin is a large load on the tap nets, which run
at the full clock rate. The kit's TT tables give the SLVT ``BUFx6f`` about
1.3 times the internal energy of the LVT one and 1.4 times that of the RVT
one. The rest of the partition was within 0.05 mW of r16.

Probes on r18's routed layout, with the cells swapped in place and no new
routing (the smaller gates' footprints are ignored), summed as below and
timed on sign-off's parasitics with an ideal edge at the pin:

.. code-block:: text

   gates to ICGx1_SL                       -0.109 mW, mean at SS 161.3 ps, port registers 34.1 ps early
   leaves to LVT                           -0.118 mW, mean 179.5 ps
   leaves to LVT, gates to ICGx1_L         -0.231 mW, mean 180.7 ps
   every clock cell to RVT, gates ICGx1_R  -0.309 mW, mean 247.5 ps, port registers 59.6 ps early

The gates alone were worth as much as the leaves' threshold, and RVT put
the mean over its bound of 220 ps. A swap after the tree leaves the tree
unbalanced, so the cells had to be chosen while it is built.

Variants of the tree step
-------------------------

Each variant rebuilt the partition from r18's placement to GDS in a scratch
copy of the build (3 threads; r19l again on 8). The power figures are our
own sum of the timer's instance power at TT over the flow's final
extraction, with sign-off's activity annotation of r18. That sum reads
r18's layout at 9.583 mW, 0.124 mW over sign-off's 9.459 mW for the same
layout, without the SRAMs' 2 mW each. The means come from the timer on the
same extraction with an ideal edge at the pin. The scripts were scratch
probes and are not committed; only sign-off's figures below them count.

.. list-table:: Partition tree variants (power without the SRAMs' 16 mW)
   :header-rows: 1

   * - Run
     - Tree builder's cells and aim
     - Global route
     - Power (own sum)
     - Mean at SS, port registers before it
   * - r18
     - every cell but buffers above ``BUFx8``, 38 ps slew aim
     - clean
     - 9.583 mW
     - 165.3 ps, 28.3 ps
   * - r19a
     - as r18, 55 ps aim
     - clean
     - 9.562 mW
     - 166.6 ps, 27.5 ps
   * - r19b
     - no SLVT cells, 55 ps
     - 1 track over on 1 edge, not routed
     - \-
     - \-
   * - r19c
     - as r18, 45 ps
     - 9 tracks over on 9 edges, not routed
     - \-
     - \-
   * - r19d
     - as r18, 55 ps, clusters of at most 40
     - clean
     - 9.561 mW
     - 164.5 ps, 27.4 ps
   * - r19e
     - as r18, gates set to ``ICGx2`` after the gate nets' pass
     - the tap pass sized the gates back, layout identical to r18
     - \-
     - \-
   * - r19f, r19g, r19h
     - as r19e with no SLVT and 55 ps, no SLVT, or 55 ps
     - clean
     - 9.474, 9.553, 9.509 mW
     - 186.2, 185.5, 165.0 ps; 20.0, 22.6, 25.5 ps
   * - r19i
     - as r18, gates above ``ICGx2`` barred
     - clean
     - 9.497 mW
     - 167.4 ps, 18.0 ps
   * - r19j
     - no SLVT, gates up to ``ICGx2``, 55 ps
     - clean
     - 9.286 mW
     - 175.3 ps, 20.2 ps
   * - r19k
     - SLVT allowed, gates up to ``ICGx2``, 55 ps
     - clean
     - 9.527 mW
     - 152.5 ps, 45.5 ps
   * - r19l
     - no SLVT, gates ``ICGx1`` alone, 55 ps
     - clean
     - 9.275 mW
     - 179.8 ps, 17.6 ps

Neither the slew aim nor the cluster size alone saved much: the leaves fell
by 0.1 mW, but the SRAM clock buffers, copies of the nearest early driver,
and the hold buffers took part of it back. Barring the large gates saved
about 0.09 mW, and LVT leaves on top of it another 0.2 mW. Gates of
``ICGx2`` with SLVT leaves (r19k) made the taps fast and put the port
registers 45.5 ps before the mean by our measure, which read r18 9 ps below
sign-off's 37.6 ps, so sign-off's 50 ps bound would be at risk.
r19l is the lowest in power, has the port registers nearest the mean, and
routed without overflow and without router violations, and its ECO left
hold at 6.6 ps. Commit 9eb4c13 takes it.

Sign-off's slack, clocks, power and electrical checks on r19l:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
         port_skew/func/SS/core_clk 0.031695 ns (at most 0.05), u_out_fifo.out_data[93]$_DFFE_PP_/CLK
           at 0.1561, mean 0.1878
         slew/func/TT 31.144 ps (at most 60)
   PASS  power        3 of 3 items passed
   figures: power_mw=25.151 setup_slack_ns=0.18829 hold_slack_ns=0.005105 clock_power_mw=1.326

RVT leaves were not tried again. The probe above puts them over the
insertion bound, and r18's attempt with them overflowed global routing.

Review of the change
--------------------

The partition's clock cells changed after the plan's review, so a reviewer
who had no part in it worked cases through the changed plan (design review,
P1 to P4). Two findings were measured away on the release layout: no hold
buffer drives an SRAM input, and the east tap's two early sinks were SRAM
read clocks that the arrival table counted with the registers. The table
now counts them apart.

The SRAM clock buffers copy the driver of the nearest early net, so with
LVT leaves one of them is a ``BUFx4_L`` (P1). Slew at the SRAMs' clock pins
on the release layout, behind each kind of copy:

.. code-block:: text

   copy of a tap, BUFx16f_SL (2 SRAMs)   TT 26.9 to 27.4 ps   SS 35.5 to 35.9 ps    FF 22.6 to 23.3 ps
   BUFx6f_L (5 SRAMs)                    TT 55.9 to 56.6 ps   SS 83.3 to 84.1 ps    FF 41.2 to 42.2 ps
   BUFx4_L (u_bank1.u_sram_low)          TT 81.9 to 82.2 ps   SS 123.2 to 123.3 ps  FF 59.8 to 60.2 ps

A fixed buffer for every SRAM was tried on the same placement, and each
overflowed global routing in the gcell column just inside the pin edge of
``u_bank0.u_sram_high`` and ``u_bank2.u_sram_high`` (x = 44.46 to
45.03 um), where r19b's overflow lay too:

.. code-block:: text

   BUFx16f_L  first route 7 edges over, after repair 13 edges by 13 tracks
   BUFx12f_L  first route 4 edges over, after repair 1 edge by 1 track
   BUFx6f_L   first route 15 edges over, after repair 11 edges by 11 tracks

The release keeps the copies. The SRAM's view allows 227 ps and gives arcs
that do not depend on the clock's slew, and sign-off holds only the
registers' clock pins to 60 ps at TT. The release notes list it. The next
change to the partition's clock cells needs more room in that column of
gcells first.

Release runs
------------

Each release run took a clean checkout with an empty build folder through
``make signoff SIGNOFF_RECORD=--record`` on 8 threads. The first, at
ce2d636, built the same layouts as r19l and passed every check of both
sign-offs but the goals, which failed on the pending rows themselves:

.. code-block:: text

   FAIL  goals        3 of 4 items passed
         fail pending/power_mw: nothing fails under the pending row gec_slice:goals:power_mw: remove the row
   SIGNOFF FAIL gec_slice (not signed off): 27 passed; failed: goals

Commit 4c5da57 empties ``signoff/pending``. The release run at 4c5da57 built
the same layouts again (the final DEFs of both levels are byte for byte
those of the first run) and passed every line in 49 minutes:

.. code-block:: text

   PASS  gds-gec_slice                209 s
   PASS  gds-gec_top                  165 s
   PASS  signoff-gec_slice            597 s
         SIGNOFF PASS gec_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   PASS  signoff-gec_top             1917 s
         SIGNOFF PASS gec_top: 30 passed; not applicable: lock, frozen, antenna, record
   PASS  power-sum-gec_top              1 s
   PASS  check-gec_slice                2 s
   PASS  check-gec_top                 25 s
   PASS  equivalence-gec_slice          6 s
   PASS  flat-gec_top                  20 s
   PASS  scan-gec_slice                 2 s
   PASS  scan-gec_top                   2 s
   PASS  xcheck-gec_slice               2 s
   PASS  xcheck-gec_top                 4 s
   PASS  hold-buffers-gec_slice         1 s
   PASS  hold-buffers-gec_top           1 s
   PASS  clock-figures-gec_top          1 s
   16 passed, 0 failed

.. code-block:: text

   PASS  partition mean insertion delay from its pin at SS: 182.2 to 190.5 ps (u_slice1), bound 220 ps
   PASS  strip registers' mean clock arrival at SS: 315.5 ps, bound 400 ps
   PASS  partition mean less strip mean at SS: +10.6 to +13.0 ps (worst u_slice7), bound +/-20 ps
   PASS  partition mean less strip mean at FF: +3.8 to +9.9 ps (worst u_slice7), bound +/-20 ps
   PASS  gec_slice: 577 hold buffers placed, at most 700
   PASS  gec_top: 2068 hold buffers placed, at most 3000

The partition's sign-off figures: power 25.151 mW (goal 25.23), cell area
2,655.9 um2 (goal 2,700), setup +188.3 ps, hold +5.1 ps, IR drop 0.991%
(share 1.0%) at the clock buffer of ``u_bank3.u_sram_high``, port registers
31.7 ps from the mean. The top's: power 216.00 mW (goal 218.54), its own
logic 14.79 mW, cell area 5,194.3 um2 (goal 5,400), setup +103.2 ps, hold
+5.0 ps, IR drop 1.86%. The partitions are now behind the strip at both
corners, because the partition's LVT leaves slow more towards SS than the
strip's SLVT ones, and the delay line was sized on r18's SLVT partition.

``make handoff HANDOFF_RUN=r19`` built all 36 views in 58 s and passed its
checks. Its manifest notes uncommitted changes: the figures that the
recorded sign-off wrote to ``runs/signoff.csv`` in the release checkout.

.. code-block:: text

   PASS  build/handoff/gec_top/gec_top.gds: top gec_top, 8 gec_slice (u_slice0 to u_slice7),
         8 fakeregfile_128x64 in each (undefined), 239 cells, no other undefined or empty
   PASS  every partition port meets its budget and has flat slack in all eight sites
   PASS  36 hand-off views present; 70 files in build/handoff/MANIFEST.txt, commit 4c5da57...

``signoff run --release`` at both levels in the working checkout, on the
same build with ``runs/signoff.csv`` of the release checkout, met the release
bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS gec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  lock         3 of 3 items passed
   PASS  drc          3 of 3 items passed, 1717 s
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS gec_top: 32 passed; not applicable: frozen, antenna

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
     - 573
     - -2.61
     - -1.88
     - -0.59
     - 14.34
     - 14.91
     - 3.0
   * - ``gec_top`` (6.5)
     - 2,007
     - -3.34
     - -0.99
     - 0.24
     - 7.60
     - 9.27
     - 3.5

At the top, 34 further endpoints within the window are scan-enable pins of
the register and table flops, which sign-off does not time in either mode
(design review, K8), so they have no gap. The gap asks for less than the
6.5 ps of both ECOs at both levels, and sign-off's hold is +5.1 ps and
+5.0 ps. We keep 6.5 ps, the largest of the measurements of r17 to r19.

Coupling
--------

``make coupling-gec_top`` on the final DEF and parasitics. The 20 longest
signal nets are 153 to 257 um long, and coupling is 18.9% to 73.3% of their
capacitance, 39.3% over all 32,532 signal nets. Eleven of the 20 are scan
outputs on their way to the south pins.

Before and after
----------------

.. list-table:: Clock structure and buffers, release 1.1 (r16) against release 1.2 (r19)
   :header-rows: 1

   * - Figure
     - ``gec_slice`` r16
     - ``gec_slice`` r19
     - ``gec_top`` r16
     - ``gec_top`` r19
   * - Cells from the clock pin to a register
     - 5 to 6
     - 5 to 7
     - 10 to 13
     - 10 to 13 (partition pins 3 to 4, against 4 to 5)
   * - Clock cells
     - RVT ``BUFx2`` to ``BUFx24``, 23 ``ICGx1_R``
     - SLVT trunk, 232 ``BUFx6f_L`` leaves, 23 ``ICGx1_L``
     - RVT ``BUFx2`` to ``BUFx24``, 282 ``ICGx1_R``
     - SLVT trunk, delay line and leaves, 282 ``ICGx1_R``
   * - Mean clock arrival at SS / FF (sign-off)
     - 272.8 / 146.8 ps
     - 187.8 / 112.4 ps
     - 463.8 / 254.5 ps
     - 318.0 / 212.0 ps
   * - Clock skew / port registers from the mean (sign-off)
     - 29.6 / 11.9 ps
     - 56.7 / 31.7 ps
     - 27.7 / 15.0 ps
     - 51.0 / 24.2 ps
   * - Clock power, buffers and gates (sign-off, workload)
     - 1.35 mW
     - 1.33 mW
     - 3.87 mW
     - 3.69 mW
   * - Clock-tree buffers placed
     - 268
     - 247
     - 748
     - 837
   * - Hold buffers placed (bound)
     - 664 (700)
     - 577 (700)
     - 3,114 (3,000)
     - 2,068 (3,000)
   * - Timing-repair buffers
     - 1,396
     - 1,391
     - 5,949
     - 5,429
   * - Placed cells
     - 16,731
     - 16,621
     - 32,901
     - 31,403
   * - Cell area (goal)
     - 2,664.8 um2 (2,700)
     - 2,655.9 um2 (2,700)
     - 5,280.1 um2 (5,400)
     - 5,194.3 um2 (5,400)
   * - Power at the workload (goal)
     - 25.16 mW (25.23)
     - 25.15 mW (25.23)
     - 216.48 mW (218.54)
     - 216.00 mW (218.54)
   * - Setup / hold slack (sign-off)
     - +191.0 / +1.5 ps
     - +188.3 / +5.1 ps
     - +66.5 / +3.0 ps
     - +103.2 / +5.0 ps
   * - Flat setup at SS / hold at FF
     - \-
     - \-
     - +61.4 / +3.2 ps
     - +94.1 / +7.0 ps

Against r18 the partition's clock power fell from 1.63 to 1.33 mW and its
clock-tree buffers from 287 to 247, its mean arrival rose from 173.7 to
187.8 ps at SS, and its port registers came 6 ps nearer the mean. On the
rebuilt top, with the same structure, the clock power fell from 3.93 to
3.69 mW and the hold buffers from 2,223 to 2,068. We did not trace either
change to a cause.

The partition's VDD drop, 0.991% against its 1.0% share, and its power,
0.08 mW under the goal, leave little room for the next change. The SRAM
clock pins' slew (P1) was there in r18 too, on four SRAMs behind copies of
a ``BUFx4_L``, against one now.

``.ci/run`` on a clean clone of 4c5da57 with an empty ``HOME`` passed 13 of
13 lines in 8.6 minutes.

What was not run: sign-off's check against the locked limits (``lock``) in
the release checkout, which needs the limits' source folder. The release
bars in the working checkout ran it.
