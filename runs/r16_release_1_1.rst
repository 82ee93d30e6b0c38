r16: release 1.1
================

The release run took a clean checkout with an empty build folder through
``make signoff SIGNOFF_RECORD=--record`` and ``make handoff HANDOFF_RUN=r16``
on 8 threads, and then ran ``signoff run --release`` on the partition and on
the top in the working checkout, on the same layouts.

First attempt
-------------

The first attempt, at commit 5b5b223, passed both sign-offs and failed two
lines of ``make signoff``:

.. code-block:: text

   PASS  signoff-gec_slice            556 s
   PASS  signoff-gec_top             2234 s
   FAIL  flat-gec_top                  30 s
         FAIL  1 findings:
           func_slow: u_slice5/out_data[63] margin_max -5.0 ps
   FAIL  hold-buffers-gec_top           2 s
         FAIL  gec_top: 3118 hold buffers placed, at most 3000
   13 passed, 2 failed

The output ``out_data[63]`` of ``u_slice5``, in the far row, reached the
output buffer through two INVx1 and two BUFx2 on a 130 um wire, and the top
took 425 ps of its 420 ps budget. The top's flow timed the partition by its
real view, whose outputs leave well ahead of their budget, so setup repair
saw slack there and had sized the chain for area. Commit e34df95 gives the
top's ECO a view of the partition in which every budgeted output leaves its
pin as late as its budget allows, at the slow corner, and the ECO repairs
setup against it. On the same routed top the ECO's setup went from -53.1 ps
on that view to +9.3 ps, and flat timing passed every budget.

Release run
-----------

The second attempt, at e34df95, gave SIGNOFF PASS at both levels and passed
every line of ``make signoff`` but ``hold-buffers-gec_top`` in 54
minutes.

.. code-block:: text

   PASS  gds-gec_slice                285 s
   PASS  gds-gec_top                  140 s
   PASS  signoff-gec_slice            531 s
   PASS  signoff-gec_top             2174 s
   PASS  power-sum-gec_top              1 s
   PASS  check-gec_slice                2 s
   PASS  check-gec_top                 36 s
   PASS  equivalence-gec_slice          7 s
   PASS  flat-gec_top                  33 s
   PASS  scan-gec_slice                 1 s
   PASS  scan-gec_top                   4 s
   PASS  xcheck-gec_slice               2 s
   PASS  xcheck-gec_top                 6 s
   PASS  hold-buffers-gec_slice         1 s
   FAIL  hold-buffers-gec_top           2 s
         FAIL  gec_top: 3114 hold buffers placed, at most 3000
   14 passed, 1 failed
   SIGNOFF PASS gec_slice: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, record
   SIGNOFF PASS gec_top: 30 passed; not applicable: lock, frozen, antenna,
     record

Lines of the top's sign-off report:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        36 of 36 items passed, 214 s
   PASS  power        4 of 4 items passed, 490 s
   PASS  ir           2 of 2 items passed, 618 s
   PASS  drc          3 of 3 items passed, 2081 s
           note: the deck ran on 212 of the die's 1058 windows
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 86 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5280.1 power_mw=216.48 setup_slack_ns=0.066508
     hold_slack_ns=0.003008 ...

The top's bound of 3,000 hold buffers is not met, and the miss stands in
``signoff/pending`` with its cause (run r15). ``record`` wrote the figures of
both levels to ``runs/signoff.csv``.

Hand-off
--------

.. code-block:: text

   PASS  build/handoff/gec_top/gec_top.gds: top gec_top, 8 gec_slice
     (u_slice0 to u_slice7), 8 fakeregfile_128x64 in each (undefined),
     234 cells, no other undefined or empty
   build/handoff/gec_top/bumps.csv: 144 bumps (72 VDD, 72 VSS)
   PASS  36 hand-off views present; 70 files in build/handoff/MANIFEST.txt,
     commit e34df958e6502036ca407920bccad0897220fc42 with uncommitted
     changes, run r16

Release bars
------------

``signoff run --release`` in the working checkout, on the release run's
layouts:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 70 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gec_slice: 30 passed; not applicable: frozen, antenna,
     rebuilt, levels
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 85 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gec_top: 32 passed; not applicable: frozen, antenna

``lock`` compared the limits and the testbench with the locked copy, and
``record`` held the figures to those that the release run wrote. The
partition's ``rebuilt`` and ``levels`` have nothing to judge (no committed
view, no hardened block inside it), and neither level has an ECO
configuration to freeze or antenna rules to apply.

Before and after
----------------

.. list-table:: Release 1.0 (r14) and release 1.1 (r16)
   :header-rows: 1

   * - Figure
     - ``gec_slice`` r14
     - ``gec_slice`` r16
     - ``gec_top`` r14
     - ``gec_top`` r16
   * - Hold buffers placed
     - 2,055
     - 664
     - 11,208
     - 3,114
   * - Timing-repair buffers
     - 1,390
     - 1,396
     - 5,565
     - 5,949
   * - Clock-tree buffers
     - 229
     - 268
     - 716
     - 748
   * - Placed cells
     - 18,087
     - 16,731
     - 40,650
     - 32,901
   * - Cell area (um2)
     - 2,781.0
     - 2,664.8
     - 6,022.9
     - 5,280.1
   * - Power at the workload (mW)
     - 25.23
     - 25.16
     - 218.54
     - 216.48
   * - Setup slack (ps)
     - +104.5
     - +191.0
     - +89.7
     - +66.5
   * - Hold slack (ps)
     - +8.7
     - +1.5
     - +16.3
     - +3.0
   * - Flat setup at SS and hold at FF (ps)
     - \-
     - \-
     - +77.8 and +9.7
     - +61.4 and +3.2
   * - Strip's mean clock arrival at SS and FF (ps)
     - \-
     - \-
     - 485.7 and 266.9
     - 458.5 and 250.8
   * - Partitions' mean less the strip's at SS (ps)
     - \-
     - \-
     - -11.8 to +4.6
     - -6.7 to +23.5
   * - Static IR drop
     - 0.89%
     - 0.89%
     - 1.86%
     - 1.86%
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0

Not checked
-----------

The power and the IR drop rest on the SRAM's typical view and are estimates,
as in release 1.0. The gap between the ECO's view and sign-off that sets the
top's hold margin was measured on the five worst shard inputs of one layout
(r15f). The DRC deck ran on a subset of windows.
