r15: hold and repair buffers taken out at their causes
======================================================

Release 1.0 (r14) placed 2,055 hold buffers in the partition and 11,208 in
the top, 27,648 over the chip, 15% of its placed cells. We read the hold
paths of the r14 layouts class by class, fixed each cause in the stage that
made it, and ran both levels to GDS after each fix on 8 threads, in the
working build. The RTL, the testbench, the constraints, the outline and the
pins are unchanged.

What the paths showed
---------------------

Each hold buffer of the final netlists was traced to the endpoints behind
it, and the endpoints were classed by unit and pin.

.. list-table:: Hold buffers by path class, r14 and r15f
   :header-rows: 1

   * - Level and class
     - r14
     - r15f
   * - Top: shard inputs into the input skid
     - 5,864
     - 2,678
   * - Top: scan hops in the strip
     - 2,934
     - 50
   * - Top: strip to the output ports
     - 1,165
     - 0
   * - Top: partition outputs into the output skid
     - 290
     - 0
   * - Top: other strip paths
     - 955
     - 3
   * - Partition: input ports into the stage 1 registers
     - 602
     - 465
   * - Partition: scan hops
     - 767
     - 7
   * - Partition: output ports
     - 119
     - 57
   * - Partition: SRAM inputs, behind the bank registers' inverters
     - 215
     - 62
   * - Partition: other
     - 352
     - 74

- Scan. The chains were stitched by place alone. In r14, 2,730 of the top's
  8,195 hops joined flops under two different clock gates and carried 2,526
  hold buffers; in the partition, 1,451 such hops carried 761. A hop under
  one gate carried almost none.
- Padding. The router's hold repair pads endpoints that already meet the
  margin. Run on the r14 top before its ECO, a repair to 12 ps put in 3,042
  buffers; the same repair with padding off put in 77 and reached the same
  12.1 ps. The ECO of r13 had put in 3,052 for 85 endpoints below the margin.
- Stale reference. The register that stands for the mean clock arrival is
  chosen when the constraints are read. The tree hook read them before
  estimating the tree's wires, the setup repair that follows resized clock
  buffers, and the route stage kept the tree step's choice. In the tree
  hook the shard inputs then read 20 to 30 ps short and were repaired to
  slack 28 ps as routed, where a fresh reading asked for 7.
- Overshoot. The repair works in whole buffers of 11 to 16 ps and overshoots
  most at port paths: after the fixes above, the shard inputs still ended
  at 10 to 25 ps against an aim of 7, and 2 in the ECO.
- Partition balance. The tree builder took each partition's insertion delay
  at its latest register, from the clock tree paths of its timing view. The
  partitions came out 18 to 48 ps ahead of the strip at SS, the ECO added
  delay at their clock pins, and the repairs before it had already padded
  the 290 partition-output paths for that skew.
- Margins. The flow repaired hold to 10 ps at every stage and the ECO to
  12 ps. The largest gap measured between the ECO's view and sign-off had
  been 1.8 ps (r12).

Fixes
-----

- Scan chains run by clock branch within each stripe, in place order within
  a branch.
- Every hold repair runs with padding off (``tools/tools.mk``).
- Each stage reads the constraints on its own parasitics, and again between
  setup and hold repair. Global route gets a hook of its own for this in
  place of the stock repair, and the stage reports and ECOs read them after
  extraction.
- Margins are derived from measured gaps. The partition's ECO aims at 2 ps:
  sign-off read its worst hold 0.8 ps below the ECO's view in r15f, and flat
  timing 0.4 ps above it. Its stages add 1 ps for the gap from the global
  routes' estimate to the routed layout, which gives 3 ps. The top's ECO
  aimed at 2 ps too until sign-off of r15f read one shard input at -0.35 ps
  (below), and now aims at 4 ps. Its stages aim at the same 4 ps, because the
  routed layout reads the median endpoint as its estimate did (on r15c the
  shard inputs read 2.5 ps better at the median and 6.8 ps worse at the 5th
  percentile) and the ECO repairs the tail.
- ``hold_trim`` takes out, after each stage's hold repair, every hold buffer
  whose path keeps the stage's margin without it. The ECO does the same at
  2 ps on the extracted layout, and both ECOs then route, extract and repair
  again if needed.
- The top's tree step reads copies of the partition views whose clock tree
  paths give the registers' mean insertion delay (``scripts/tree_view.py``).
  Timing reads the copies exactly as the views.
- At the top, slew and load margins of 20% replace the router's wider
  default, and the router's crosstalk cures are off (below).

Runs
----

.. list-table:: Development runs, hold buffers placed
   :header-rows: 1

   * - Run
     - Change
     - ``gec_slice``
     - ``gec_top``
   * - r14
     - release 1.0
     - 2,055
     - 11,208
   * - r15a
     - scan by branch, padding off, derived margins, fresh reference at
       global route
     - 994
     - global route overflowed by 1 track, not routed
   * - r15b
     - hold repair from global route on only
     - 659 router violations, stopped
     - \-
   * - r15c
     - hold repair back in the tree step, constraints read after the
       estimates
     - 994
     - 6,092
   * - r15d
     - constraints read again before hold repair, tree views, top margins
       and crosstalk cures off
     - 948
     - 4,508
   * - r15e
     - trim after each stage's hold repair
     - 699
     - 3,816
   * - r15f
     - trim in the ECO at 2 ps, rounds in the partition's ECO
     - 665
     - 2,731
   * - r15g
     - top's ECO at 4 ps, its stages at 11 ps
     - 665
     - 3,348
   * - r15h
     - a second trim round in both ECOs
     - 664
     - 3,310
   * - r15i
     - top's stages at 4 ps
     - 664
     - 3,118

r15b put all 738 of the partition's hold buffers in at global route, beside
the input pins, and the detailed router left 659 violations there, so hold
repair stays in the tree step. r15a's top overflowed one gcell edge by one
track at the south edge, and r15c, with the tree step's buffers back,
routed clean.

Two changes of the tree were tried and left no trace. A skew bound of 12 ps
in the partition gave the same tree, whose own skew is 10.7 ps. A useful-skew
allowance of 20 ps at the top gave the same layout to the last cell.

Sign-off of both levels on the r15f layouts, in the working build, passed
every check of the partition but ``record`` (the figures had moved, as
intended) with hold at +1.5 ps, and failed the top's hold by 0.35 ps:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 132 s
           fail hold/func/FF: -0.000346 ns (at least 0), s_axis_tdata[423] to
           u_in_skid.second_data[423]$_DFFE_PP_/D; 1 of 18434 endpoints miss

The ECO's view had +2.9 ps on that endpoint. Sign-off extracts and times on
its own, and clocked the capturing register 5.8 ps later and the register
that stands for the mean 4.2 ps later than the ECO's view did. A session of
the fast corner alone read the same +2.8 ps as the ECO, so the choice of
that register across corners is not the cause. Over the five worst shard
inputs the gap was 1.6 to 3.2 ps, and the top's ECO margin became 4 ps. On
r15i, sign-off's slack check alone read hold +2.5 ps and setup +66.5 ps.

r15f at the ECO:

.. code-block:: text

   gec_slice  ECO start: setup 189.0 ps, hold 1.7 ps
              Hold trim: 39 of 697 hold buffers out, at 2 ps of hold slack
              ECO end: setup 189.0 ps, hold 2.3 ps
   gec_top    ECO start: setup 89.8 ps, hold -0.3 ps
              Hold trim: 846 of 3550 hold buffers out, at 2 ps of hold slack
              ECO end: setup 89.8 ps, hold 2.2 ps

Cells by class
--------------

.. list-table:: Placed cells by class, ``scripts/size_units.py classes``
   :header-rows: 1

   * - Class
     - ``gec_slice`` r14
     - ``gec_slice`` r15f
     - ``gec_top`` r14
     - ``gec_top`` r15f
   * - Logic from synthesis
     - 10,063
     - 10,056
     - 13,130
     - 12,821
   * - Scan-swapped flops
     - 3,296
     - 3,296
     - 8,369
     - 8,369
   * - Resized by timing repair
     - 542
     - 517
     - 1,509
     - 1,771
   * - Timing-repair buffers
     - 1,390
     - 1,396
     - 5,565
     - 6,004
   * - Remapped by timing repair
     - 0
     - 22
     - 129
     - 97
   * - Hold buffers
     - 2,055
     - 665
     - 11,208
     - 2,731
   * - Clock-tree buffers
     - 229
     - 268
     - 716
     - 632
   * - Tie cells
     - 512
     - 512
     - 24
     - 24
   * - Placed total
     - 18,087
     - 16,732
     - 40,650
     - 32,449

Timing-repair buffers
---------------------

The top's 5,565 timing-repair buffers of r14 were traced to the stage and the
message that put them in. 2,228 are the port buffers, which sign-off asks for
at every switching port. About 1,627 served slew and load limits, about 1,038
were nets that met their limits at 59% to 100% and that the router buffered
for the routes to come (it keeps a margin of its own when none is given),
about 387 were the router's crosstalk cures on the wires into the far row and
to the south pins, which no limit asks for, and 237 served setup. The
partition's 1,390 held no crosstalk cures. The top now gives the router a
20% margin, as the partition does, and turns the cures off. Its load and
slew buffers fell from 725 to 30, while the timing-driven placement put in
about 490 more, smaller, buffers and the later repairs took out fewer. The
class rose to 6,004 cells, and its area fell from 557 to 479 um2.

Inverters behind QN-only flops
------------------------------

Synthesis without its same-polarity rule gave the same netlist at both
levels, because the project also keeps every register. With that rule and
the keep setting both dropped, synthesis stored 929 of the partition's
registers as their complement. The equivalence check still proved it
(exit 0), and the scan shift and four-state checks passed, but the netlist
had 234 more cells and 1,000 more inverters, and sign-off's RTL comparison
failed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 65 s
           fail registers: 2457 of 3290 registers' next states differ from
           the RTL: u_bank0.stage3_word[0], ...

The inverters stay. The kit's only scan flop has QN alone, and the
partition's and top's 826 and 6,077 inverters are its cost.

What is left
------------

At the top, 2,678 of r15f's 2,731 hold buffers were on the shard inputs. A port
counts from the mean arrival, and sign-off derates the reference register's
clock early and the capturing register's late with no common path credited,
so each shard input needs about 10% of the strip's latency (240 ps at FF)
plus the uncertainty and the flop's hold time, less its own 25 to 40 ps of
path, and the 4 ps margin adds about 390 buffers to what 2 ps needed. In the
partition the input ports' budget of -20 ps adds to the same terms, and the
broadcast reset ``core_rst_n`` still takes one hold buffer ahead of its
input buffer, where r14 had three. Both
are set by the tree's depth, which follows from the partitions' own
insertion delay of about 145 ps at FF. The top's goal of 3,000 hold buffers
is not met and stands in ``signoff/pending``.

The partitions now lie -7 to +25 ps from the strip's mean at SS in flat
timing, where r14 had -12 to +5 after the ECO's balance buffers. The ECO adds
delay to early partitions only. Every partition port meets its budget in all
eight sites.

New checks seen to fail
-----------------------

The hold-buffer line of ``make signoff`` on release 1.0's final DEFs, and the
hand-off's check of the merged GDS on the top merged without the
partition's GDS (the stock merge logs ``LEF Cell 'gec_slice' has no matching
GDS/OAS cell`` and still writes the file):

.. code-block:: text

   FAIL  gec_slice: 2055 hold buffers placed, at most 700
   FAIL  gec_top: 11208 hold buffers placed, at most 3000
   FAIL  gec_top_unmerged.gds: 2 findings
     no cell fakeregfile_128x64
     gec_slice is referenced but not defined

The GDS check also failed on copies of the real file with ``gec_slice``
emptied, with ``u_slice3`` and one SRAM taken out, and cut short, and passed
on the real file:

.. code-block:: text

   PASS  gec_top.gds: top gec_top, 8 gec_slice (u_slice0 to u_slice7),
     8 fakeregfile_128x64 in each (undefined), 242 cells, no other
     undefined or empty

The kit has no layout for the SRAM, so the merged file references it
without defining it, and that cell alone may be undefined.

Not checked here
----------------

These runs were judged by the flow's stage reports, the flat timing script
and, for r15f, sign-off of both levels in the working build. The release run
(r16) repeats them from a clean checkout.
