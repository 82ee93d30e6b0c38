Golconda-EC release notes
=========================

Release 3.1
-----------

Release 3.1 fixes three defects of release 3.0's top RTL, each of which
lost or corrupted data on legal input, and restores the top's port-register
clock check (specification, Release 3.1, reviewed as U1 to U12). The
partition is release 3.0's, rebuilt from unchanged sources. The top was laid
out anew by the flow (runs r28 and r30), and both levels were signed off
again at both grades. The release run is r30, of commit a079ec3.

- A ``CONFIG`` write that acts at the core edge at which a beat opens a slot
  is refused, so the stripe keeps one P.
- A write raises its request to the core two ``hclk`` edges after its data
  are taken, once the synchronized fabric reset covers that edge, so a
  write whose data phase ``hresetn`` cuts is never carried out with a reset
  master's data. Every register write takes two ``hclk`` cycles more; reads
  keep their timing.
- The AHB slave follows the bus through its reset, answers a data phase that
  the reset cut with ERROR, and carries out one that the bus took after
  ``hresetn`` rose. With both resets applied together it forgets its data
  phase, as at power-up.
- The top's port-register check lists only registers on clock paths of
  their own: the first stage on the early taps without ``s_axis_tready``'s
  register and the four decoders, and the output words and tag registers
  that the ECO stage delays, from its own list. On this layout it delays
  none.
- The flow pads the register read multiplexer, puts a buffer at every input
  port that meets logic, and lengthens each column's delay line where the
  partitions trail the strip by more than 19 ps.
- The ECO stage moves each spare flop that the tree's stage hung on a leaf
  of the early taps to the nearest strip leaf (13 of 22 on this layout), so
  that every spare flop of the top is clocked as the strip's ordinary
  registers are.
- The bench has three new runs (config_race, reset_write_data, reset_bus) as
  a second bench in sign-off, and sign-off plants each defect as a fault
  that its run must catch. The reset_fabric run's check of a clearing write
  across a fabric reset counts from the new write timing.
- The scripts and patches of the ECOs of releases 1.3 and 2.1 are back in
  the tree, outside the build and continuous integration.

.. list-table:: Figures of releases 3.0 (run r27) and 3.1 (run r30)
   :header-rows: 1

   * - Figure
     - 3.0 at 1.2 GHz
     - 3.1 at 1.2 GHz
     - 3.1 at 1.0 GHz
   * - Setup at SS: partition, top, flat (ps)
     - +35.3, +2.8, +4.3
     - +35.3, +11.9, +12.7
     - +203.3, +179.9, +180.7
   * - Hold: partition, top, flat (ps)
     - +3.8, +3.8, +5.6
     - +3.8, +4.5, +5.6
     - the same layout
   * - Power: partition, top (mW)
     - 30.33, 264.45
     - 30.23, 263.10
     - 25.18, 219.12
   * - IR drop: partition, top
     - 0.664%, 2.241%
     - 0.660%, 2.233%
     - 0.549%, 1.860%
   * - Cell area: partition, top (um2)
     - 2,712.7, 5,342.9
     - 2,712.7, 5,361.9
     - the same layout
   * - Hold buffers: partition, top
     - 630, 680
     - 630, 500
     - the same layout
   * - Top port registers from the mean, not listed (ps)
     - 46.3 on a tag register
     - 22.1
     - 22.1
   * - Top spare flops on early-tap leaves
     - 9 of 22
     - 0 of 22
     - the same layout

Weaknesses:

- A master outside the fabric reset must not select the slave while
  ``hresetn`` is low, since HREADYOUT stays low in reset even for an IDLE
  data phase (design review, U2), and ``hresetn`` must reach the masters no
  sooner than this block (U3). Both are system rules that no check of ours
  holds the chip to.
- A master outside both resets that has an access open across a reset of
  both domains sees it end OKAY with nothing done.
- An ERROR after a fabric reset does not say whether a write was carried
  out; only OKAY does.
- The first ERROR cycle that a reset interrupts is not aimed at by any run
  (U4).
- A release counts the design's own bench alone for mutants, and its twelve
  runs hold none of release 3.1's. There the mutant that holds the front
  end's slot-opening flag low, which brings back the ``CONFIG`` race,
  survives (control draw, 19 of 20 caught); ``config_race`` in the second
  bench catches it (run r30).
- The weaknesses of release 3.0 stand: the top's IR drop near its 2.25%
  share without the planned M8 widening, the first stage 62 ps ahead of the
  strip's mean, the ``hclk`` ratio of 2.4 not simulated, release 2.1's two
  surviving mutants, and no crosstalk analysis.

Release 3.0
-----------

Release 3.0 is the 1.2 GHz speed grade of both levels: one layout of each,
built at 832 ps and signed off at both grades, in release 2.1's outlines and
with the top's pins and bumps where release 2.1 has them (specification,
Release 3.0, reviewed as T1 to T8). The release run is r27, of commit
b1e02f3 with the sign-off configuration of commit 3945363 for the top at
1.2 GHz. ``make signoff`` gave SIGNOFF PASS for ``gec_slice_1200``,
``gec_slice`` and ``gec_top`` and passed every own check, ``signoff run
--release`` passed on ``gec_slice_1200`` (30 checks) and ``gec_top_1200``
(32 checks), and ``make handoff HANDOFF_RUN=r27`` wrote all 38 views. The
spare-leaf check, written after the run, fails on the top and stands in
``signoff/pending``.

- The fold: ``rtl/``, ``model/`` and ``tb/`` carry release 2.1's patches
  (commit e0f1d35), and ``make fold-equivalence`` proves the fold's RTL
  equal to release 2.1's patched RTL. The ECO stage of release 2.1 has left
  main.
- Both SDCs take the grade. ``gec_slice_1200`` and ``gec_top_1200`` hold the
  1.2 GHz limits, and ``gec_slice`` and ``gec_top`` judge the same layouts
  at 1.0 GHz with release 3.0's area bounds and 1.1 times release 2.1's
  power.
- The output buffer's output words load on a data enable, and its second
  entries on every take, because the clock gates took ``m_axis_tready`` 124
  ps too early at 832 ps (run r26). The bench and its mutants cover the
  change; the ports behave as in release 2.1 in every cycle.
- The ECO stage delays the clock leaves of output words whose output paths
  keep slack, for the ready's fan-out, puts 90 of them on SLVT flops, and
  puts one delay buffer at the root of the fabric clock's tree to hold the
  AHB registers' insertion delay to release 2.1's. The output words and the
  output tag are listed as clocked apart.
- The top's pins are placed from a list of release 2.1's, and ``make
  top-pins-gec_top`` holds the final layout to it.
- Flat timing counts the top's port budgets from the strip's mean, as the
  top's sign-off and the chip do.
- ``make signoff`` runs the four configurations and every own check,
  flat timing at both grades, the top's equivalence, the insertion windows
  and the SLVT share of each final layout included.

.. list-table:: Figures of releases 2.1 (run r24) and 3.0 (run r27)
   :header-rows: 1

   * - Figure
     - 2.1 at 1.0 GHz
     - 3.0 at 1.2 GHz
     - 3.0 at 1.0 GHz
   * - Setup at SS: partition, top, flat (ps)
     - +186.6, +71.9, +62.8
     - +35.3, +2.8, +4.3
     - +203.3, +170.8, +172.3
   * - Hold: partition, top, flat (ps)
     - +4.4, +3.1, +5.6
     - +3.8, +3.8, +5.6
     - +3.8, +3.8, +5.6
   * - Power: partition, top (mW)
     - 25.21, 217.24
     - 30.33, 264.45
     - 25.26, 220.24
   * - IR drop: partition, top
     - 0.50%, 1.86%
     - 0.664%, 2.241%
     - 0.552%, 1.866%
   * - Cell area: partition, top (um2)
     - 2,672.6, 5,132.2
     - 2,712.7, 5,342.9
     - the same layout
   * - Hold buffers: partition, top
     - 469, 683
     - 630, 680
     - the same layout

Weaknesses:

- The top's IR drop at 1.2 GHz is 2.241% against its 2.25% share, and the
  plan widens the top's M8 straps above 2.15%, which was not done; the two
  levels sum to 2.905% of the 3% per rail.
- Setup at 832 ps keeps 2.8 ps at the top and 4.3 ps flat, on the ready's
  fan-out and the output paths, which share 604 ps (design review, T2).
- The output words' leaf delays raise the strip's mean by about 6 ps and
  cost hold buffers on the partitions' outputs into the delayed words; a
  ready margin that covered more took the top past its hold-buffer bound.
- The shard inputs' first stage stays 62 ps ahead of the strip's mean, 7.5%
  of the period (design review, T1).
- The bench runs ``hclk`` at twice the core period, so the ratio of 2.4
  between 1.2 GHz and 500 MHz is not simulated (design review, T6).
- The equivalence checker gives no answer for the output buffer's change
  against the fold, because its second entries differ while invalid; the
  bench and mutants cover it (design review, T4).
- The two surviving mutants of release 2.1 (``u_out_model`` reset and one
  bank's update gate) survive here too; the testbench is locked.
- 9 of the top's 22 spare flops hang on leaves of the early taps, against
  the target of none there; it stands in ``signoff/pending``.
- No crosstalk analysis was run.

Release 2.1
-----------

Release 2.1 is commit 3d6439d. It is a metal-only ECO on release 2.0's
routed top: ``DROP_INFO.MULTIPLE`` at bit 18 and the ``ID`` revision 0x03
(specification, Release 2.1, reviewed as E1 to E6). The partition is
release 2.0's, byte for byte but for the GDS stream dates, in all eight
sites.

- ``eco/`` holds the RTL, testbench and model patches, which ``make``
  applies to a copy under ``build/gec_top_eco2/src``. ``rtl/`` and the flow
  are release 2.0's, so ``make`` rebuilds its layouts as the ECO's start.
- The ECO stage joins 11 spare cells of three clusters by script: no cell
  added, removed, moved or resized, 26 nets with other pins, 30 nets
  rerouted (bound 150), M6 to M9 and V5 to V9 unchanged. Every spare input
  takes a copy of its signal with no wire above M5, so ``spare_003_flop_0``
  carries a copy of ``register_select[0]``.
- The testbench's ``reset_core`` run waits for the malformed beat's drop on
  the bench's own model, within 200 core cycles, so ``make sim-mac3``
  passes every run; this is the only change to ``tb/`` itself. The patched
  bench checks ``MULTIPLE`` at every clearing, ignored and reset case of the
  interface note, on RTL and both netlists.
- ``make signoff`` rebuilds ``gec_slice``, release 2.0's ``gec_top`` and the
  ECO'd ``gec_top_eco2``. The hand-off's top views are the ECO'd top's.

The release run, r24, started from a clean checkout of 3d6439d with an empty
build folder: ``make signoff SIGNOFF_RECORD=--record``, ``make handoff
HANDOFF_RUN=r24``, and ``signoff run --release`` on ``gec_slice`` and
``gec_top_eco2`` in the working checkout (run r24 gives the figures).

.. list-table:: Figures of releases 2.0 (run r22) and 2.1 (run r24)
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Top: cells added, removed, moved, resized; nets rerouted
     - \-
     - 0, 0, 0, 0; 30
   * - Spares used at the top; full clusters left; spare share
     - none; 21; 0.58%
     - 11; 18; 0.56%
   * - Setup and hold slack of the top at sign-off
     - +71.9 and +3.1 ps
     - +71.9 and +3.1 ps
   * - Flat timing, setup at SS and hold at FF
     - +62.8 and +5.6 ps
     - +62.8 and +5.6 ps
   * - Power and IR drop of the top
     - 217.23 mW, 1.86%
     - 217.24 mW, 1.86%
   * - Cell area and hold buffers of the top
     - 5,132.2 um2, 683
     - 5,132.2 um2, 683
   * - Top ``core_clk`` chains
     - 1,185 to 1,186
     - 1,185 to 1,187 (chains 33 and 37 one longer)
   * - Partition
     - r22
     - equal to r22 (DEF, netlist, database, GDS)

Release 2.0 stays buildable from its commit: ``git checkout 38a03ed`` and
``make signoff`` in a clean checkout rebuild it, and ``make handoff
HANDOFF_RUN=r22`` its views.

Release 2.0
-----------

Release 2.0 is commit 38a03ed. It is a new spin of both levels from the RTL,
which now carries ``DROP_INFO`` itself, and it adds spare cells at both
levels and removes the weaknesses that releases 1.2 and 1.3 listed for the
partition's SRAM clocks, port registers, power and IR drop and for the top's
hold buffers (specification, Release 2.0, reviewed as V1 to V16). Firmware
sees exactly release 1.3's registers. The partition keeps release 1.3's
outline, pins, pin order and port budgets.

- ``rtl/`` is release 1.2's RTL with ``DROP_INFO`` written in, one module a
  file, without the kept read multiplexer that served release 1.3's ECO.
  ``make fold-equivalence`` proves it equal to release 1.3's patched RTL and
  fails on release 1.2's. The RTL is frozen again at commit ee67940. The
  testbench is release 1.3's, as locked. ``eco/``, the ECO stage and
  ``gec_top_eco1`` stay in release 1.3's commit.
- Spare clusters of a scan flop, eleven gates and a tie cell: 13 in the
  partition and 21 at the top, 0.70% and 0.58% of the standard-cell area,
  every cell within 22.6 um and 37.2 um of a full cluster (integration
  notes, Release 2.0).
- The partition's SRAMs have fixed clock buffers under M5 straps that keep
  clear of the SRAM pin edges, the port registers' early leaves have small
  delay buffers, and the ECOs repair hold to the gap measured on the first
  release 2.0 layouts and 2 ps more.
- The top clocks the shard inputs' first stage from early taps, the head
  entry after six delay stages and the second entry after five, and its
  leaf list names the SLVT buffers that the tree builder takes.

The release run, r22, started from a clean checkout of 38a03ed with an empty
build folder. ``make signoff SIGNOFF_RECORD=--record`` gave SIGNOFF PASS for
``gec_slice`` and ``gec_top`` and passed all 22 lines in 59 minutes, ``make
handoff HANDOFF_RUN=r22`` built and checked all 38 views, and ``signoff run
--release`` on both levels in the working checkout met the release bars.

.. list-table:: Figures of releases 1.3 (run r20) and 2.0 (run r22)
   :header-rows: 1

   * - Figure
     - 1.3
     - 2.0
   * - Placed cells, partition and top's own (spares included)
     - 16,621 and 31,537
     - 16,770 and 30,569
   * - Spare cells, partition and top
     - none
     - 169 and 273
   * - Setup slack, partition and top
     - +188.3 and +81.6 ps
     - +186.6 and +71.9 ps
   * - Hold slack, partition and top
     - +5.1 and +2.2 ps
     - +4.4 and +3.1 ps
   * - Flat timing, setup at SS and hold at FF
     - +65.4 and +4.9 ps
     - +62.8 and +5.6 ps
   * - SRAM clock pins at TT (bar 60 ps)
     - 26.7 to 82.0 ps
     - 34.7 to 39.4 ps
   * - Partition port registers from its mean at SS and FF (30 ps)
     - 31.7 and 16.8 ps
     - 18.6 and 10.5 ps
   * - Partition static IR drop (0.95%)
     - 0.99%
     - 0.50%
   * - Top static IR drop (2.0%)
     - 1.86%
     - 1.86%
   * - Power, partition (25.23 mW) and top (218.54 mW)
     - 25.15 and 216.04 mW
     - 25.21 and 217.23 mW
   * - Cell area, partition (2,700 um2) and top (5,400 um2)
     - 2,655.9 and 5,214.3 um2
     - 2,672.6 and 5,132.2 um2
   * - Hold buffers, partition (700) and top (1,036)
     - 577 and 2,072
     - 469 and 683
   * - Partitions' means less the strip's at SS / FF (+/-20 ps)
     - +10.6 to +12.5 / +3.8 to +9.5 ps
     - +12.9 to +16.0 / +4.4 to +10.3 ps
   * - Partition mean insertion delay at SS (220 ps)
     - 182.3 to 190.5 ps
     - 175.7 to 183.2 ps
   * - Scan chains, partition and top's ``core_clk`` chains
     - 824; 1,181 to 1,213
     - 824; 1,185 to 1,186
   * - Mutants caught, top
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Every other figure of the release 1.0 table below is unchanged: coverage,
planted faults, the die, and router and DRC violations (none).

Release 1.3 stays buildable from its commit: ``git checkout 927d704`` and
``make signoff`` in a clean checkout rebuild release 1.2's levels and the
ECO'd top, and ``make handoff HANDOFF_RUN=r20`` its views. Releases 1.2,
1.1 and 1.0 build in the same way from 4c5da57, e34df95 and 51e77ca.

Release 1.3
-----------

Release 1.3 is commit 927d704. It adds the read register ``DROP_INFO``
at 0x018, which holds the tag and cause of the first dropped beat, and steps
``ID``'s revision to 0x02 (interface note, Dropped beats). The change is a
functional ECO on release 1.2's routed top (specification, ECO 1, run r20).
The partition is release 1.2's in all eight sites, byte for byte, and so are
release 1.2's RTL, testbench, flow, scripts and constraints: the RTL,
testbench and model changes are patches in ``eco/`` that ``make`` applies to
copies under ``build/``.

- The router's own netlist update takes the routed top over to the patched
  netlist. It adds 183 cells and removes 58, and the ECO stage then legalizes
  the new cells with every start cell locked, hangs the 32 new flops on
  leaves of the strip's tree that keep hold room, stitches them into chain 35
  and repairs only the touched nets.
- Sign-off's frozen check holds ports, pins, pin order, outline, placement
  and clock tree to release 1.2's routed top, except for the listed removed
  cells and the new flops as new sinks of the tree.
- ``make signoff`` builds and signs off release 1.2's top and the ECO'd top
  (``gec_top_eco1``), runs every own check on both, and checks that the
  partition's database, GDS and views are those of release 1.2's build.
- ``make handoff`` makes the top's views from the ECO'd top.

The release run, r20, started from a clean checkout of 927d704 with an
empty build folder. ``make signoff`` gave SIGNOFF PASS for
``gec_slice``, release 1.2's ``gec_top`` and ``gec_top_eco1`` and passed all
27 lines, and it rebuilt release 1.2's top database byte for byte as in run
r19. ``make handoff`` built and checked all 36 views. ``signoff run
--release`` on ``gec_slice`` and ``gec_top_eco1`` in the working checkout met
the release bars.

.. list-table:: Figures of the top in releases 1.2 (run r19) and 1.3 (run r20)
   :header-rows: 1

   * - Figure
     - ``gec_top`` 1.2
     - ``gec_top_eco1`` 1.3
   * - Cells added, removed and nets rerouted by the ECO (targets 366, 100, 986)
     - \-
     - 192, 58 and 856
   * - Start cells moved or resized
     - \-
     - none
   * - Placed cells, the top's own
     - 31,403
     - 31,537
   * - Setup slack, worst of both modes and three corners
     - +103.2 ps
     - +81.6 ps
   * - Hold slack
     - +5.0 ps
     - +2.2 ps
   * - Flat timing, setup at SS and hold at FF
     - +94.1 and +7.0 ps
     - +65.4 and +4.9 ps
   * - Power at the workload (goal 218.54 mW)
     - 216.00 mW
     - 216.04 mW
   * - Cell area (goal 5,400 um2)
     - 5,194.3 um2
     - 5,214.3 um2
   * - Hold buffers placed (bound 3,000)
     - 2,068
     - 2,072
   * - Static IR drop (share 2.0%)
     - 1.86%
     - 1.86%
   * - Strip registers' mean clock arrival at SS (bound 400 ps)
     - 315.5 ps
     - 316.2 ps
   * - Partitions' means less the strip's at SS / FF (bound +/-20 ps)
     - +10.6 to +13.0 / +3.8 to +9.9 ps
     - +10.6 to +12.5 / +3.8 to +9.5 ps
   * - Longest core_clk scan chain of the top
     - 1,182
     - 1,213 (chain 35)
   * - Mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The partition's figures are those of release 1.2 above. Every other figure of
the release 1.0 table below is unchanged: coverage, planted faults, the die,
and router and DRC violations (none).

Release 1.2 stays buildable from its commit: ``git checkout 4c5da57`` and
``make signoff`` in a clean checkout rebuild it, and ``make handoff
HANDOFF_RUN=r19`` its views. Release 1.3's ``make signoff`` also rebuilds
release 1.2's databases from the frozen sources before the ECO.

Release 1.2
-----------

Release 1.2 is commit 4c5da57. It replaces the tree builder's clock trees at
both levels by the planned structure of the specification's Clocking
section (runs r17 to r19). The RTL, the testbench, the constraints, the
port budgets, the outline and the pins are those of release 1.1.

- The partition's clock pin drives a root and three region taps, and the
  top's an H-tree of two branches and four column taps, a driver for each
  near partition pin and a four-stage delay line and strip tap for the
  strip. Both are placed by script, and the tree builder makes only the
  leaves, with buffers above ``BUFx8`` barred.
- In the partition the tree builder is also barred from SLVT cells and from
  clock gates above ``ICGx1``, and its leaves aim at 55 ps at the registers,
  which holds the partition's power to its goal (run r19).
- The top's clock gates move to their registers' centroid before the tree is
  built, and the built tree is kept from timing repair at both levels.
- The top's back end times the partition by a view whose outputs use their
  whole budget, from placement on.
- Hold margins come from the gap between the flow's view and sign-off over
  every endpoint within 10 ps of the margin (``make hold-gap-gec_slice``,
  ``make hold-gap-gec_top``): 6.5 ps in both ECOs.
- ``make signoff`` holds the clock figures with ``clock-figures-gec_top``.

The release run, r19, started from a clean checkout of 4c5da57 with an empty
build folder. ``make signoff`` gave SIGNOFF PASS at both levels and passed
every line, and ``make handoff`` built the views. ``signoff run --release``
at both levels in the working checkout met the release bars. The first
release run, r18 at 2b074f0, met every bound but the power goals of release
1.1 (25.46 mW against 25.23 mW in the partition, 218.76 mW against
218.54 mW at the top), because the partition's SLVT leaves and oversized
clock gates took 0.28 mW more than the RVT tree of release 1.1.

.. list-table:: Figures of releases 1.1 (run r16) and 1.2 (run r19)
   :header-rows: 1

   * - Figure
     - ``gec_slice`` 1.1
     - ``gec_slice`` 1.2
     - ``gec_top`` 1.1
     - ``gec_top`` 1.2
   * - Mean insertion delay from the partition's pin at SS (bound 220 ps)
     - 250.4 to 262.7 ps (flat)
     - 182.2 to 190.5 ps (flat)
     - \-
     - \-
   * - Strip registers' mean clock arrival at SS (bound 400 ps)
     - \-
     - \-
     - 458.5 ps
     - 315.5 ps
   * - Partitions' means less the strip's at SS / FF (bound +/-20 ps)
     - \-
     - \-
     - -6.7 to +23.5 / -3.6 to +14.7 ps
     - +10.6 to +13.0 / +3.8 to +9.9 ps
   * - Hold buffers placed (bound)
     - 664 (700)
     - 577 (700)
     - 3,114 (3,000, not met)
     - 2,068 (3,000)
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
   * - Clock power, buffers and gates
     - 1.35 mW
     - 1.33 mW
     - 3.87 mW
     - 3.69 mW
   * - Placed cells
     - 16,731
     - 16,621
     - 32,901
     - 31,403
   * - Setup slack, worst of both modes and three corners
     - +191.0 ps
     - +188.3 ps
     - +66.5 ps
     - +103.2 ps
   * - Hold slack
     - +1.5 ps
     - +5.1 ps
     - +3.0 ps
     - +5.0 ps
   * - Flat timing, setup at SS and hold at FF
     - \-
     - \-
     - +61.4 and +3.2 ps
     - +94.1 and +7.0 ps
   * - Static IR drop (share)
     - 0.89% (1.0%)
     - 0.99% (1.0%)
     - 1.86% (2.0%)
     - 1.86% (2.0%)

Every other figure of the release 1.0 table below is unchanged: coverage,
mutants, planted faults, cells at synthesis, the die, and router and DRC
violations (none).

Release 1.1 stays buildable from its commit: ``git checkout e34df95`` and
``make signoff`` in a clean checkout rebuild it, and ``make handoff
HANDOFF_RUN=r16`` its views. Release 1.0 is rebuilt the same way from
51e77ca with ``HANDOFF_RUN=r14``.

Release 1.1
-----------

Release 1.1 is commit e34df95. It takes out the hold and repair buffers
that served only a margin, at both levels, by fixing why the flow put them
in (run r15). The RTL, the testbench, the constraints, the outline and the
pins are those of release 1.0.

- Scan chains run by clock branch, so that a shift hop rarely joins two
  clock gates.
- Hold repair no longer pads endpoints that meet its margin, reads the
  constraints on each stage's own parasitics and again after setup repair,
  and aims at margins derived from the measured gap to sign-off: 2 ps in
  the partition's ECO and 4 ps in the top's.
- A trim after each hold repair, and two in each ECO, take out the hold
  buffers that a path does not need.
- The top's tree is balanced against the partitions' mean insertion delay.
- The top keeps slew and load margins of its own, and the router's
  crosstalk cures are off.
- The top's ECO repairs setup against a view of the partition whose outputs
  use their whole budget, so that every partition port stays within its
  budget.
- ``make handoff`` checks the top's merged GDS.
- Sign-off holds each level's cell area and power as goals, and ``make
  signoff`` holds its hold buffers with ``hold-buffers-gec_slice`` and
  ``hold-buffers-gec_top``.

The release run, r16, started from a clean checkout of e34df95 with an
empty build folder. ``make signoff`` gave SIGNOFF PASS at both levels and
passed every line but ``hold-buffers-gec_top``, whose bound the release
does not meet, so release 1.1 is not signed off as a whole. ``make
handoff`` then built the views. ``signoff run --release`` at both levels in
the working checkout met the release bars.

.. list-table:: Figures of releases 1.0 (run r14) and 1.1 (run r16)
   :header-rows: 1

   * - Figure
     - ``gec_slice`` 1.0
     - ``gec_slice`` 1.1
     - ``gec_top`` 1.0
     - ``gec_top`` 1.1
   * - Hold buffers placed (bound of 1.1)
     - 2,055
     - 664 (700)
     - 11,208
     - 3,114 (3,000, not met)
   * - Cell area (bound of 1.1)
     - 2,781.0 um2
     - 2,664.8 um2 (2,700)
     - 6,022.9 um2
     - 5,280.1 um2 (5,400)
   * - Power at the workload (bound of 1.1)
     - 25.23 mW
     - 25.16 mW (25.23)
     - 218.54 mW
     - 216.48 mW (218.54)
   * - Placed cells
     - 18,087
     - 16,731
     - 40,650
     - 32,901
   * - Setup slack, worst of both modes and three corners
     - +104.5 ps
     - +191.0 ps
     - +89.7 ps
     - +66.5 ps
   * - Hold slack
     - +8.7 ps
     - +1.5 ps
     - +16.3 ps
     - +3.0 ps
   * - Flat timing, setup at SS and hold at FF
     - \-
     - \-
     - +77.8 and +9.7 ps
     - +61.4 and +3.2 ps
   * - Static IR drop (share)
     - 0.89% (1.0%)
     - 0.89% (1.0%)
     - 1.86% (2.0%)
     - 1.86% (2.0%)

Every other figure of the release 1.0 table below is unchanged: coverage,
mutants, planted faults, the partition's cells at synthesis, the die, and
router and DRC violations (none). The top synthesizes to 23,136 cells
against 23,124, because its synthesis reads the placed partition's view,
which the new scan order changed.

Release 1.0 stays buildable from its commit: ``git checkout 51e77ca`` and
``make signoff`` in a clean checkout rebuild it, and ``make handoff
HANDOFF_RUN=r14`` its views.

Release 1.0
-----------

Release 1.0 is commit 51e77ca. It holds the partition ``gec_slice`` and the
top ``gec_top`` with its eight partitions, signed off at full size on ASAP7
at 1.0 GHz. The RTL is unchanged since its freeze at commit d676074.

The release run, r14, started from a clean checkout of 51e77ca with an empty
build folder. ``make signoff`` rebuilt both levels to GDS and gave SIGNOFF
PASS at each, and every one of the project's own checks passed. ``make
handoff`` then built the views below. ``signoff run --release`` at both levels
in the working checkout, on the same layouts, met the release bars.

.. list-table:: Figures of the release run (r14)
   :header-rows: 1

   * - Figure
     - ``gec_slice``
     - ``gec_top``
   * - Setup slack, worst of both modes at SS, TT and FF
     - +104.5 ps
     - +89.7 ps
   * - Hold slack
     - +8.7 ps
     - +16.3 ps
   * - Flat timing across both levels, setup at SS and hold at FF
     - \-
     - +77.8 ps and +9.7 ps, every partition port within its budget in all
       eight sites
   * - Static IR drop (share)
     - 0.89% (1.0%)
     - 1.86% (2.0%), with the bump plan's pads
   * - Power at the workload
     - 25.23 mW
     - 218.54 mW, 16.70 mW of its own
   * - Coverage, lines and branches
     - 100% and 100%
     - 99.3% and 98.5%
   * - Mutants caught, all and control
     - 100% and 100%
     - 93.3% and 100%
   * - Planted review faults caught
     - 1 of 1
     - 4 of 4
   * - Cells at synthesis and placed
     - 13,942 and 18,087
     - 23,124 and 40,650 of its own
   * - Die
     - 104.76 x 89.1 um (9,334.1 um2, goal 9,335)
     - 459 x 229.5 um (105,340.5 um2, goal 105,341)
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it decided
   * - r09
     - The partition's first whole sign-off, with the port budgets derived in
       the integration notes.
   * - r10
     - The top's mutants, and the two survivors that change no port within
       the specified reset lengths.
   * - r11
     - The top's back end, the clock balance of the partitions and the
       shift-mode budget miss that r12 mended.
   * - r12
     - Both levels signed off by ``make signoff`` from a clean checkout, and
       the RTL freeze.
   * - r13
     - The top's hold brought back to the flow's margin in the ECO stage, the
       bump plan's point-feed figure, and the release bars in the working
       checkout, with the faults and rebuilt files that they asked for.
   * - r14
     - Release 1.0: ``make signoff``, ``make handoff`` and ``signoff run
       --release`` at both levels.
   * - r15
     - Release 1.1's recovery of hold and repair buffers, cause by cause,
       and the top's hold margin from its gap to sign-off.
   * - r16
     - Release 1.1: ``make signoff``, ``make handoff`` and ``signoff run
       --release`` at both levels.
   * - r17 to r19
     - Release 1.2's planned clock structure, the partition's clock power,
       and release 1.2's release runs.
   * - r20
     - Release 1.3: the netlist update's trials, the rule for the new flops'
       clock leaves, and the release run of the ECO'd top.
   * - r21
     - Release 2.0's layouts trial by trial: the fold's proof, the spare
       cover, the SRAM clock buffers, the port registers' delays, the early
       taps and the hold gap.
   * - r22
     - Release 2.0: ``make signoff``, ``make handoff`` and ``signoff run
       --release`` at both levels.
   * - r23
     - Release 2.1's ECO stage run by run: the read path's insertion point,
       the copies of signals below M6, the scan hop, the frozen layers and
       the equivalence checker's miss.
   * - r24
     - Release 2.1: ``make signoff``, ``make handoff`` and ``signoff run
       --release`` on ``gec_slice`` and ``gec_top_eco2``.

Hand-off contents
-----------------

``make handoff`` writes, from the final databases and committed files only,
``build/handoff/`` with these views. None is committed. The integration
notes say how each is used.

.. list-table::
   :header-rows: 1

   * - Folder
     - Views
   * - ``gec_slice/``
     - Final database, GDS, LEF abstract, Liberty at SS, TT and FF, final
       netlist, SPEF for each corner, the SDC of ``func`` and ``shift`` with
       the port budgets of all eight sites, the pin order, and the spare
       cells with their places (release 2.0)
   * - ``gec_top/``
     - Final database, GDS with the eight partitions merged (read back:
       eight ``gec_slice``, eight SRAMs in each, no other cell empty or
       undefined), LEF abstract (outline, south-edge pins, blockages),
       Liberty at SS, TT and FF, final netlist, SPEF for each corner, the SDC
       of each mode, the bump list, and the spare cells with their places,
       each marked used or free. Releases 1.3 and 2.1 make these of the
       ECO'd top.
   * - ``flat/``
     - Flat timing of both levels at SS and FF in both modes, with each
       partition port's slack against its budget in all eight sites
   * - ``MANIFEST.txt``
     - Every file with its size, SHA-256, commit and run

The kit has one set of extraction rules, so the three SPEF files of a level
hold one extraction. The timing views leave out path exceptions that name
``-through`` or ``-to`` points, so they can be tighter than the layout.

Known weaknesses
----------------

- Two mutants of the top survive and are equivalent within the specified
  reset lengths (r10): a reset taken off a register whose input is already
  reset, and a clock gate held open on a register that is read only after an
  update. One form of design review finding R2, the bridge's core side armed
  straight out of reset, is equivalent in the same way (r13).
- The equivalence checker gives no answer for the ECO'd top against the
  patched RTL: it pairs no register with ``spare_003_flop_0``, the ECO's
  copy of ``register_select[0]``, in five attempts (r23). Sign-off's equiv
  and rtl checks prove the netlist equal, and the checker finds the
  difference against release 2.0's RTL. The target stays in ``make signoff``
  as a listed miss (``signoff/pending``).
- The copy of ``register_select[0]`` and its original may differ for one
  core edge after power-up, and the copy hangs on an early tap 53 ps ahead
  of the original. Both load the same next state on every edge, and
  ``bridge_rdata`` takes the read data only under ``access_valid``.
- After the ECO, 618 of the top's 30,296 standard cells lie more than 40 um
  from a full spare cluster, the worst 55.4 um, around the register block
  whose three clusters the ECO used. A later metal-only fix there has the
  free cells of those clusters and ``spare_011`` (flop on an early tap), and
  a net that gains a branch must lie below M6, or the frozen layers change.
- The ECO stage finds the register block's nets by the structure that
  synthesis gave them (the AO32 of ``drop_valid``'s next state, the read
  multiplexer's root AND gates) and stops with an error where a rebuilt
  release 2.0 differs.
- The scan shift and four-state checks run on the netlists without delays,
  and on renamed RVT models for the LVT and SLVT cells, because the kit has
  cell models for RVT only. Sign-off's ``shift`` mode times the shift paths.
- The SRAM has a typical view only. Its timing arcs carry a 10% derate at
  every corner, and its power is the specification's 2 mW through a copy of
  the view without internal power, so paths through it, power and IR drop
  are estimates.
- The top's IR drop holds only for the bump plan of the specification
  (Floorplan, Bump plan). With one point feed a bump the drop reads 2.46%,
  over the top's 2.0% share (r13).
- The power-up order (``hresetn`` low before ``core_rst_n`` rises) is an
  integration requirement that no check of ours holds an integrator to.
- ASAP7 has no LVS deck and no antenna rules. Sign-off traces the GDS's metal
  to the cells' pins, and its DRC runs the deck on a subset of windows.
- The partition meets its power goal by 0.02 mW (25.21 mW against 25.23 mW).
  The fixed SRAM clock buffers, the port-register delays and the spares
  added 0.06 mW to release 1.3's figure, and the tree builder built 36 more
  leaf buffers than in release 1.3 (271 against 235), which we did not trace
  to a cause. A small change to the partition can miss the goal (r21, r22).
- The top's spare share, 0.58%, lies near the 0.5% floor, so a layout with
  more cells at the top can fall under it and need one more cluster.
- A spare flop hangs on the nearest ungated leaf, up to 23 um of clock wire
  away in the partition, and its clock pin then has the partition's worst
  clock slew, 47.0 ps at TT against sign-off's 60 ps (r22).
- The first stage's hold buffers move with the placement: the same clock
  structure gave 925 and 1,183 hold buffers on two placements before the
  second entry got its own tap (r21h). The release layout has 683 against
  the bound of 1,036.
- Sign-off's offset list names the whole first stage, so its clocks check no
  longer bounds those registers; the flat clock figures and the hold-buffer
  count are what show a change there (design review, V15).
- No crosstalk delay or noise analysis is run at either level, and the
  router's crosstalk buffering is off since release 1.1.
- The budget derivation's route terms are the floorplan's estimate, and it
  leaves out the strip register's slew and load and the derates below the
  column tap (design review, K1 and K2). Flat timing is the check that the
  budgets hold.
- ``scan_en`` is a constant in both sign-off modes, so no extracted
  sign-off run times its own net. The flow's constraints time it with its
  5 ns budget, and the scan shift simulation runs every chain (design review,
  K8).
- The hold margins rest on the gap measured on release 2.0's first layouts
  (r21), and the release run's gap is measured again in r22. A layout whose
  gap is larger can miss hold at sign-off.
- The top's H-tree is 8.6 um longer in its east half, because the clock pin
  sits 4.3 um west of the columns' centre, and the east columns' pins come a
  few ps later.
- The equivalence checker's references hold x in two multiplexers written
  from case statements, and both the top's netlist check and the fold's
  proof take x as don't care there. Sign-off's ``rtl`` check compares the
  netlist with the RTL.

Open items
----------

``signoff/pending`` holds one row, ``eqcheck-gec_top_eco2``, the listed
miss above. No check of sign-off fails at any level, and no limit is listed
as misstated.
