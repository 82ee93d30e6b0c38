r14: release 1.0
================

The release run took a clean checkout of commit 51e77ca with an empty build
folder through ``make signoff SIGNOFF_RECORD=--record`` and ``make handoff
HANDOFF_RUN=r14`` on 8 threads, and then ran ``signoff run --release`` on
the partition and on the top in the working checkout, on the same layouts.

First attempt
-------------

The first attempt, at commit dac3d35, failed at the top's sign-off:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file
           build/gec_top/bumps/gec_top.bumps.toml
   SIGNOFF FAIL gec_top (not signed off): 29 passed; failed: rebuilt;
     not applicable: lock, frozen, antenna, record
   12 passed, 1 failed

The Makefile defined the list of rebuilt files after the rule that names it
as prerequisites, and make reads a prerequisite list at once, so the list was
empty there. In the working checkout the files had been written by hand
before r13's release run, which hid the fault. Commit 51e77ca moves the
definition ahead of the rule. Every other check of the first attempt passed,
and its layouts and figures equal those below.

Release run
-----------

The second attempt, at 51e77ca, passed every line of ``make signoff`` in 52
minutes, and ``make handoff`` then built every view.

.. code-block:: text

   PASS  gds-gec_slice                275 s
   PASS  gds-gec_top                  125 s
   PASS  signoff-gec_slice            463 s
   PASS  signoff-gec_top             1837 s
   PASS  power-sum-gec_top              1 s
   PASS  check-gec_slice                1 s
   PASS  check-gec_top                 28 s
   PASS  equivalence-gec_slice          7 s
   PASS  flat-gec_top                  27 s
   PASS  scan-gec_slice                 1 s
   PASS  scan-gec_top                   3 s
   PASS  xcheck-gec_slice               2 s
   PASS  xcheck-gec_top                 5 s
   13 passed, 0 failed
   SIGNOFF PASS gec_slice: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, record
   SIGNOFF PASS gec_top: 30 passed; not applicable: lock, frozen, antenna,
     record
   PASS  36 hand-off views present; 70 files in build/handoff/MANIFEST.txt,
     commit 51e77ca... with uncommitted changes, run r14

Lines of the top's sign-off report:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 528 s
   PASS  drc          3 of 3 items passed, 1770 s
           note: the deck ran on 212 of the die's 1058 windows
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 62 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared

``lock`` is not applicable outside the working checkout, and ``record`` wrote
the figures of both levels, now in ``runs/signoff.csv``. The recording
rewrote that committed file in the clean checkout, which is why the manifest
marks commit 51e77ca "with uncommitted changes". No other file differed. The
layouts and every figure equal those of r13 and of the first attempt. The
figures are in the release notes, and the views made are listed there.

Release bars
------------

``signoff run --release`` then ran in the working checkout, with the lock
present, on the partition and then on the top, on the layouts and recorded
figures of this run. Both passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 52 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gec_slice: 30 passed; not applicable: frozen, antenna,
     rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1956 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 87 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gec_top: 32 passed; not applicable: frozen, antenna

.. list-table:: Checks that were not applicable in the release bars
   :header-rows: 1

   * - Check
     - Level
     - Reason given by sign-off
     - Why it does not apply
   * - ``frozen``
     - both
     - the configuration freezes nothing
     - No change was made as an ECO on a frozen design. The top's ECO
       stage is part of the flow.
   * - ``antenna``
     - both
     - the kit has no antenna rules
     - ASAP7 has none.
   * - ``rebuilt``
     - partition
     - no [[rebuilt]] view is listed
     - No committed file is generated from the partition's build.
   * - ``levels``
     - partition
     - no macro is a hardened block with a gds and no netlist
     - The partition holds only SRAMs.

Nothing is left open, and ``signoff/pending`` is empty.

Not run, and weaknesses
-----------------------

- The GDS merge of the eight partitions into the top's GDS was checked once
  by reading the cell tree while ``make handoff`` was written, and is not a
  step of the target. Sign-off's drc and lvs read the merged GDS.
- The top's mode SDCs in the hand-off are read back at each corner, but the
  top has no port budget table in its sign-off configuration to compare them
  with. The partition's are compared with sign-off's port budgets.
- The weaknesses of r12 and r13 stand and are listed in the release notes.

