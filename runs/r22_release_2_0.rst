r22: release 2.0
================

Release 2.0 is commit 38a03ed, the layouts of run r21 rebuilt from a clean
checkout. The run took an empty build folder through ``make signoff
SIGNOFF_RECORD=--record`` on 8 threads, then ``make handoff
HANDOFF_RUN=r22``, and then ``signoff run --release`` on both levels in the
working checkout with that build. Every layout figure equals run r21's last
trial, so the flow repeats exactly at a fixed thread count.

Release run
-----------

.. code-block:: text

   PASS  gds-gec_slice                229 s
   PASS  gds-gec_top                  169 s
   PASS  signoff-gec_slice            580 s
   PASS  signoff-gec_top             2266 s
   PASS  power-sum-gec_top              1 s
   ...
   PASS  spares-gec_top                12 s
   PASS  sram-clock-gec_slice           4 s
   PASS  port-offsets-gec_slice         4 s
   PASS  partition-pins-gec_slice       1 s
   PASS  fold-equivalence              73 s
   22 passed, 0 failed

   SIGNOFF PASS gec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS gec_top: 30 passed; not applicable: lock, frozen, antenna, record
   PASS  38 hand-off views present; 72 files in build/handoff/MANIFEST.txt, run r22

``make signoff`` took 59 minutes, the hand-off one more. The release bars:

.. code-block:: text

   gec_slice --release  PASS  lock  3 of 3 items passed
                        SIGNOFF PASS gec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   gec_top   --release  PASS  lock  3 of 3 items passed
                        SIGNOFF PASS gec_top: 32 passed; not applicable: frozen, antenna

Before and after
----------------

.. list-table:: Release 1.3 (run r20) against release 2.0 (run r22)
   :header-rows: 1

   * - Figure
     - r20
     - r22
   * - Placed cells, partition and top's own, spares included
     - 16,621 and 31,537
     - 16,770 and 30,569
   * - Spare clusters and cells, partition and top
     - none
     - 13 and 169; 21 and 273
   * - Setup slack at sign-off, partition and top
     - +188.3 and +81.6 ps
     - +186.6 and +71.9 ps
   * - Hold slack at sign-off, partition and top
     - +5.1 and +2.2 ps
     - +4.4 and +3.1 ps
   * - Flat timing, setup at SS and hold at FF
     - +65.4 and +4.9 ps
     - +62.8 and +5.6 ps
   * - SRAM clock pins at TT, SS and FF
     - 26.7 to 82.0, 35.3 to 123.3, 22.4 to 60.2 ps
     - 34.7 to 39.4, 48.7 to 53.0, 27.6 to 32.5 ps
   * - Partition port registers from the mean, SS and FF
     - 31.7 and 16.8 ps
     - 18.6 and 10.5 ps
   * - Static IR drop, partition and top
     - 0.99% and 1.86%
     - 0.50% and 1.86%
   * - Power, partition and top
     - 25.15 and 216.04 mW
     - 25.21 and 217.23 mW
   * - Cell area, partition and top
     - 2,655.9 and 5,214.3 um2
     - 2,672.6 and 5,132.2 um2
   * - Hold buffers, partition and top
     - 577 and 2,072
     - 469 and 683
   * - Chain lengths, partition and top ``core_clk``
     - 824; 1,181 to 1,213
     - 824; 1,185 to 1,186

The top's hold buffers by the register they serve: 307 on the broadcast
registers' D pins, 159 on scan hops into the head entry, 30 on the second
entry's D pins and 28 ahead of input buffers. The first stage's head entry
lies 12.3 ps before the strip's mean at FF and 24.3 ps at SS, the second
entry 21.7 ps and 38.9 ps. The top's leaf buffers are the SLVT cells of its
list: 108 ``BUFx4``, 620 ``BUFx6f`` and 118 ``BUFx8``.

The spare flops hang on ungated leaves 0.4 to 23.1 um away in the partition
and 0.2 to 15.2 um at the top. At the top several of those are leaves of the
early taps, so a fix that uses such a flop for strip logic moves its clock
pin to a strip leaf. None chose an ``hclk`` leaf. The partition's worst
register clock slew is now a spare flop's, 47.0 ps at TT.

Both levels' final layouts with the spare cells marked (flops blue, gates
red, tie cells green, each drawn at least a mark's size), from ``make
picture``:

.. image:: ../doc/images/gec_slice_spares.png
   :width: 500
   :alt: Partition with its 13 spare clusters in the channels and the south band

.. image:: ../doc/images/gec_top_spares.png
   :width: 700
   :alt: Top with its 21 spare clusters along the strip

Review findings
---------------

The release run covers findings V1, V2, V5, V6 to V11 and V14 to V16 of the
design review, with the figures above and the rows of the review table.

Failed or unchecked
-------------------

- ``.ci/run`` on a clean clone of 38a03ed failed ``sim-mac3``: the locked
  testbench's ``reset_core`` run fails in the three-column build, as above
  and in the release notes. The run now stands as a listed miss.
- The hold gap was measured again on the release layouts:

  .. code-block:: text

     gec_slice FF  compared 316  gap min / 5% / median / 95% / max  -2.04 / 0.12 / 3.56 / 10.40 / 10.73  worst sign-off slack 4.42
     gec_top   FF  compared 1665 gap min / 5% / median / 95% / max  -3.85 / -1.55 / -0.00 / 8.77 / 15.06  worst sign-off slack 3.09

  Both gaps lie inside the 2 ps that the ECO margins keep above the gaps
  of run r21 (2.0 and 3.3 ps), so the margins stand. The top's worst gap
  grew by 0.5 ps once its margin came down, as the margins' reason expects.

- Sign-off's lock check does not run in the release checkout, which has no
  locked limits' source folder. The release bars in the working checkout
  ran it.
- No metal-only fix was tried on the spares in this release.
