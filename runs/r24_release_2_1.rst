r24: release 2.1
================

Release 2.1 is commit 3d6439d. The run took a clean checkout with an empty
build folder through ``make signoff SIGNOFF_RECORD=--record`` on 8 threads,
then ``make handoff HANDOFF_RUN=r24``, and then ``signoff run --release`` on
``gec_slice`` and ``gec_top_eco2`` in the working checkout with that build.
The ECO'd top's DEF and netlist are byte for byte those of run r23's last
trial, and the partition's DEF, netlist and database those of release 2.0's
release run r22.

Release run
-----------

.. code-block:: text

   PASS  gds-gec_slice                261 s
   PASS  gds-gec_top                  215 s
   PASS  signoff-gec_slice            710 s
   PASS  signoff-gec_top             2428 s
   ...
   PASS  partition-pins-gec_slice       1 s
   PASS  partition-identity-gec_slice   3 s
   PASS  fold-equivalence              72 s
   PASS  gds-gec_top_eco2              30 s
   PASS  signoff-gec_top_eco2        2492 s
   PASS  power-sum-gec_top_eco2         1 s
   PASS  check-gec_top_eco2            18 s
   PASS  flat-gec_top_eco2             35 s
   PASS  clock-figures-gec_top_eco2     1 s
   PASS  scan-gec_top_eco2              4 s
   PASS  xcheck-gec_top_eco2            6 s
   PASS  hold-buffers-gec_top_eco2      3 s
   PASS  spares-gec_top_eco2           15 s
   FAIL  equivalence-gec_top_eco2     410 s
   33 passed, 1 failed

   SIGNOFF PASS gec_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gec_top: 30 passed; not applicable: lock, frozen, antenna, record
   SIGNOFF PASS gec_top_eco2: 31 passed; not applicable: lock, antenna, record
   PASS  38 hand-off views present; 72 files in build/handoff/MANIFEST.txt, run r24

``make signoff`` took 114 minutes, the hand-off 2 more. The one failing line
is the listed miss of ``signoff/pending``:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...
   FAIL  exit 2, where 0 was expected; see build/gec_top_eco2/equivalence.log

The release bars:

.. code-block:: text

   gec_slice    --release  PASS  lock  2 of 2 items passed
                           SIGNOFF PASS gec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   gec_top_eco2 --release  PASS  lock  1 of 1 items passed
                           SIGNOFF PASS gec_top_eco2: 33 passed; not applicable: antenna

Figures
-------

.. list-table:: Release 2.0 (run r22) against release 2.1 (run r24)
   :header-rows: 1

   * - Figure
     - r22
     - r24
   * - Top: cells added, removed, moved, resized
     - \-
     - 0, 0, 0, 0 (sign-off's frozen check)
   * - Nets with other pins, nets rerouted (bound 150)
     - \-
     - 26, 30
   * - Frozen layers M6 to M9, V5 to V9
     - \-
     - unchanged
   * - Setup and hold slack at sign-off, top
     - +71.9 and +3.1 ps
     - +71.9 and +3.1 ps
   * - Flat timing, setup at SS and hold at FF
     - +62.8 and +5.6 ps
     - +62.8 and +5.6 ps
   * - Power, IR drop and cell area of the top
     - 217.23 mW, 1.86%, 5,132.2 um2
     - 217.24 mW, 1.86%, 5,132.2 um2
   * - Hold buffers of the top (1,036)
     - 683
     - 683
   * - Partitions' means less the strip's at SS and FF
     - +12.9 to +16.0 and +4.4 to +10.3 ps
     - +12.9 to +16.1 and +4.4 to +10.3 ps
   * - Top ``core_clk`` chains
     - 1,185 to 1,186
     - 1,185 to 1,187; chains 33 and 37 at 1,187, leaving inverted
   * - Spares of the top: used, full clusters, share
     - none, 21, 0.58%
     - 11, 18, 0.56%
   * - Standard cells beyond 40 um of a full cluster
     - none (worst 37.2 um)
     - 618 (worst 55.4 um), reported
   * - Partition: DEF, netlist, database, GDS (dates aside)
     - r22
     - equal to r22

The ECO area's picture, with the used spares and the new wires coloured by
layer (M2 orange, M3 magenta, M4 teal) and the changed nets' kept wires
grey:

.. image:: ../doc/images/gec_top_eco2_area.png
   :width: 700
   :alt: The register block's part of the strip after the ECO

Review findings
---------------

The run covers E1 to E6 of the design review: dont_touch handled in the
stage (E1), sign-off's equiv and rtl passing with the spare flops unpaired
by name (E2), the frozen layers (E3), the chain table and the scan shift on
it (E4), the spare report (E5) and the rerouted-net goal (E6). The bench's
MULTIPLE and ID checks passed on RTL and on both netlists in sign-off's
bench and gatesim checks, and in the patched four-state netlist bench.

Failed or unchecked
-------------------

- ``equivalence-gec_top_eco2`` gives no answer, as in run r23 (listed miss).
  With ``ECO2_EQ_FAULT=1`` the checker finds release 2.0's RTL not
  equivalent (r23).
- Four neighbour nets were rerouted besides the 26 changed ones, all below
  M6.
- The hold gap between the ECO stage's view and sign-off was not measured
  again; no hold repair ran, and sign-off's hold is release 2.0's.
- Sign-off's lock check does not run in the release checkout, which has no
  locked limits' source folder. The release bars in the working checkout
  ran it.
- Continuous integration (``.ci/run`` on a clean clone of 3d6439d, empty
  HOME) passed 15 of 15 in 14.6 minutes, run beside the release run, and
  on 217889d in 15.0 minutes.
