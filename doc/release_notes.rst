Golconda-EC release notes
=========================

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
       the port budgets of all eight sites, and the pin order
   * - ``gec_top/``
     - From release 1.3 on, of the ECO'd top: final database, GDS with the eight partitions merged (read back:
       eight ``gec_slice``, eight SRAMs in each, no other cell empty or
       undefined), LEF abstract
       (outline, south-edge pins, blockages), Liberty at SS, TT and FF, final
       netlist, SPEF for each corner, the SDC of each mode, and the bump list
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
  to the cells' pins, and its DRC runs the deck on a subset of windows
  (36 of the partition's 99 windows and 212 of the top's 1,058 in r16).
- The partition meets its power goal by 0.08 mW (25.15 mW against
  25.23 mW) and its IR-drop share by 0.01 points (0.99% against 1.0%, at the
  clock buffer of ``u_bank3.u_sram_high`` beside the north edge), so a small
  change to the partition can miss either (r19).
- An SRAM's clock buffer copies the driver of the nearest early net, so the
  SRAMs' clock pins see 27 to 82 ps at TT (82 ps behind a ``BUFx4_L`` at
  ``u_bank1.u_sram_low``), over the 60 ps to which sign-off holds the
  registers' clock pins. The SRAM's view allows 227 ps and its arcs do not
  depend on the clock's slew. Three fixed buffers overflowed global routing
  at the pin column of ``u_bank0.u_sram_high`` (design review, P1, r19).
- No crosstalk delay or noise analysis is run at either level, and the
  router's crosstalk buffering is off since release 1.1. Coupling is 18.9%
  to 73.3% of the capacitance of the top's 20 longest signal nets (153 to
  257 um, eleven of them scan outputs) and 39.3% over all its signal nets,
  read from the final parasitics (``make coupling-gec_top``, r19).
- The partition's port registers lie up to 31.7 ps before its mean clock
  arrival, within sign-off's 5% of the period but over the 30 ps for which
  the port budgets were derived (integration notes, Budgets). Flat timing
  meets every budget in all eight sites, so the budgets stand.
- The budget derivation's route terms are the floorplan's estimate, and it
  leaves out the strip register's slew and load and the derates below the
  column tap (design review, K1 and K2). Flat timing is the check that the
  budgets hold.
- ``scan_en`` is a constant in both sign-off modes, so no extracted
  sign-off run times its own net. The flow's constraints time it with its
  5 ns budget, and the scan shift simulation runs every chain (design review,
  K8).
- The shard inputs' hold, with a minimum input delay of 0 ps, takes most of
  the top's 2,068 hold buffers. Clocking the input buffer's first stage from
  an early leaf would save most of them (design review, K5).
- Hold margins of 6.5 ps in both ECOs rest on the gap measured on the layouts
  of runs r17 to r19, at FF only, because no endpoint at SS lies within
  10 ps of its margin. A layout whose gap is larger can miss hold at
  sign-off (+5.1 ps and +5.0 ps in r19). At the top, 34 scan-enable pins
  near the margin are not timed by sign-off at all (K8).
- The top's H-tree is 8.6 um longer in its east half, because the clock pin
  sits 4.3 um west of the columns' centre, and the east columns' pins come a
  few ps later.

- The ECO'd top keeps 2.2 ps of hold slack at FF at sign-off, against
  5.0 ps in release 1.2. Its worst endpoints are input buffer flops on
  leaves that took new flops: the ECO may not repair their paths, and 12 of
  the 32 new flops found no leaf within 30 um that kept 4 ps for its flops
  in the flow's view (r20).
- The ECO's netlist update rebuilt three cells of the repair plan's overflow
  count from the patched netlist's gates although their function did not
  change. Equivalence proves them, and the frozen list names them.
- The top's reference for the equivalence checker holds x in two
  multiplexers written from case statements, and the check takes x as don't
  care there. Sign-off's ``rtl`` check compares the same netlist with the
  RTL.

Open items
----------

``signoff/pending`` is empty. No check of sign-off fails at either level, and
no limit is listed as misstated. The weaknesses above are not failures and
are not listed there.
