r13: the top's hold margin, the bump feed and the release bars
==============================================================

After r12 the lock added the outline goals of both levels, and we checked the
signed-off result against them and against sign-off's release bars in the
working checkout. The top's hold had come out at +3.6 ps, below the flow's
own 10 ps margin, and its IR figure rested on a pad model that the
specification did not state.

Hold at the top
---------------

``make hold-paths-gec_top`` times the routed top one corner and one mode a
session on sign-off's parasitics and classes the worst hold endpoints. On the
r12 layout every one of the 20 worst endpoints at FF was a shard input into
the input buffer, in both modes, and the partition pins had 40 ps or more.

.. list-table:: The 20 worst hold endpoints of the top (ps)
   :header-rows: 1

   * - Run
     - r12, classes
     - r12, slack
     - r13, classes
     - r13, slack
   * - func and shift, FF
     - 20 port to strip
     - +4.4 to +7.8
     - 19 scan, 1 port to strip
     - +16.2 to +17.4
   * - func and shift, SS
     - 13 port to strip, 7 scan
     - +30.9 to +35.9
     - 17 scan, 2 strip, 1 port to strip
     - +47.9 to +52.9

.. list-table:: Worst hold of each class at FF, func (ps)
   :header-rows: 1

   * - Class
     - r12
     - r13
   * - Shard input port to input buffer
     - +4.4
     - +16.2
   * - Scan hop in the strip
     - +9.2
     - +16.7
   * - Strip register to strip register
     - +18.1
     - +22.4
   * - Synchronizer
     - +32.0
     - +32.0
   * - Strip to partition pin (shift: ``scan_in`` to a partition)
     - +68.0 (+39.9)
     - +68.0 (+39.7)
   * - Partition pin to strip
     - +68.1
     - +68.1

The repair did not leave its margin for two reasons.

- The route stage's repair (10 ps margin) timed the shard inputs from the
  port reference that the constraints chose after the tree, on placement
  estimates. That register stayed the reference through routing. On the
  global-route estimates it is clocked 16.8 ps after the fast corner's mean,
  where a fresh read of the constraints picks a register at the mean. The
  repair reached +10.5 ps on its own view, and the same database read −1.8 ps
  with the reference chosen again. After detailed routing the stale reference
  lay 2.6 ps from the mean, and the routed top read +5.4 ps.
- The ECO stage reads the constraints again on the routed layout, so its
  reference is the right one, but it repaired hold only where slack was
  negative, with a 5 ps margin. It left the 5.4 ps alone, and sign-off, one
  corner a session, read 3.6 ps.

The ECO is the last repair, so we fixed it there. It now repairs every
endpoint below 12 ps: the flow's 10 ps and the 1.8 ps by which sign-off read
r12 below the ECO's view. The change is confined to the ECO script. Its repair started from +5.4 ps,
resized 655 cells, added 3,052 hold buffers and ended at +17.0 ps in its own
view, past the 12 ps that it aims at. The partition input trim and the clock balance of
the partitions are unchanged.

.. list-table:: Before and after the ECO change
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - ECO's own view at the end, hold at FF
     - +5.4 ps
     - +17.0 ps
   * - Sign-off hold, worst of both modes
     - +3.6 ps
     - +16.3 ps (shift, FF)
   * - Sign-off setup at SS
     - +88.8 ps
     - +89.7 ps
   * - Flat timing, setup at SS and hold at FF
     - +71.4 ps, +8.1 ps
     - +77.8 ps, +9.7 ps
   * - Partition budgets in flat timing
     - met in all eight sites
     - met in all eight sites
   * - Placed cells of the top
     - 37,598
     - 40,650
   * - Cell area of the top
     - 5,781.6 um2
     - 6,022.9 um2
   * - Router violations after the ECO
     - 0
     - 0

The stale reference of the route stage is left as it is. Its repair is a
first pass, and the ECO, which reads the constraints again, sets the final
margin.

Bump feed
---------

With one feed point at each bump centre in place of the 16 um pad (sign-off's
``power`` and ``ir`` checks alone, on a configuration in the build folder
whose feed points were written with a pad of 0), the r12 top drops 2.46% on
VDD and 1.86% on VSS, against the top's share of 2.0%. With the pad model the
same layout read 1.86% and 1.71%. The specification (Floorplan, Bump plan)
now states the plan, pad included, as a requirement on the package, and
``make bump-list-gec_top`` writes the bump list.

Release bars in the working checkout
------------------------------------

``signoff run --release`` was run in the working checkout, on the partition
first and then on the top, on the layouts above.

.. code-block:: text

   SIGNOFF PASS gec_slice: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   FAIL  record       20 of 21 items passed, 0 s
           fail cell_area_um2: 6022.9, recorded as 5781.6 (within 116)
   SIGNOFF FAIL gec_top (not signed off): 30 passed; failed: record;
     not applicable: frozen, antenna, faults

``record`` failed at the top because the hold buffers moved the cell area by
4.2% from the figure recorded in r12. The release run (r14) records the new
figures. The top's goals (the outline and its formulas) passed, as did the
partition's outline goal at 9,334.1 um2.

.. list-table:: Checks that were not applicable, with sign-off's reason
   :header-rows: 1

   * - Check
     - Reason given
     - Our reading
   * - ``frozen``
     - the configuration freezes nothing
     - Applies to a change made as an ECO on a frozen design, which has its
       own configuration. The top's ECO stage is part of the flow.
   * - ``antenna``
     - the kit has no antenna rules
     - Does not apply on ASAP7.
   * - ``levels`` (partition)
     - no macro is a hardened block with a gds and no netlist
     - The partition holds only SRAMs. At the top it applies and passed.
   * - ``rebuilt`` (partition)
     - no [[rebuilt]] view is listed
     - No committed file is generated from the partition's build.
   * - ``rebuilt`` (top, before the change)
     - no [[rebuilt]] view is listed
     - Should apply: the feed points and the test cases are committed
       generated files. Both are now listed and passed (6 of 6 items).
   * - ``faults``
     - no [[fault]] is listed for this run
     - Should apply. Five patches now put back reviewed faults (R1, R2, R7,
       R8 and a missed same-row forward in the partition), and a bench run
       on a scratch copy caught each.
   * - ``lock``, ``goals``, ``record``
     - (not applicable in r12's clean checkout)
     - Applied and passed here, but ``record`` at the top.

The second form of R2 that we tried, the core side armed straight out of
reset, was not caught by the bench. A probe assertion in a scratch copy
showed why: the core-in-reset flag withdraws the request within a few cycles
of each clock, well inside the minimum core reset of 16 ns, so the core always
leaves reset seeing the request low. That form is equivalent to the design
for every reset of the specified length, and the listed fault is the other
form, in which an access lost in a core reset is answered OKAY.

Sign-off's figure ``all_levels_cells`` of 134,592 is eight times the
partition's synthesized logic cells without ties (13,937) plus the top's
(23,096). It is neither the placed count over both levels, which is 8 x
18,087 + 40,650 = 185,346 in r13 (182,294 with r12's top), nor the full count
at synthesis (134,660).

Not run here
------------

- The flow's route-stage repair still times from the stale reference. The ECO
  covers it, and a route stage that reads the constraints again was not tried.
- Sign-off's drc ran the deck on 212 of the top's 1,058 windows and 36 of the
  partition's 99, as it draws them.
