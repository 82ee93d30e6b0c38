Golconda-EC release notes
=========================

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
     - This release: ``make signoff``, ``make handoff`` and ``signoff run
       --release`` at both levels.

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
     - Final database, GDS with the eight partitions merged, LEF abstract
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
  (36 of the partition's 99 windows and 212 of the top's 1,058 in r14).
- The route stage's repair times the ports from the reference register that
  the constraints chose after the tree, and the ECO stage sets the final hold
  margin (r13).

Open items
----------

``signoff/pending`` is empty: no check of either level fails, and no limit
is listed as misstated. The weaknesses above are not sign-off failures and
are not listed there.
