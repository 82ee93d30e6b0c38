r21: release 2.0's layouts, trial by trial
==========================================

Release 2.0 spins both levels from the folded RTL with the plan of the
specification's Release 2.0 section, reviewed before any layout (findings V1
to V16). These runs took the partition and then the top from their first
layouts to the ones that the release run, r22, rebuilt from a clean
checkout. Every trial ran on 8 threads (6 for a few top runs beside a
sign-off run) in the working build.

Fold
----

``make fold-equivalence`` took release 1.3's ``rtl/`` and ``eco/`` from
commit 927d704, applied the ``DROP_INFO`` patch and proved the folded RTL
equal to it. The checker refuses a word-level reference as its candidate,
so the folded RTL is synthesized and that netlist is proved against both
references:

.. code-block:: text

   candidate: EQUIVALENT (exit 0): 11875 of 11875 points compared, 1133 outputs and 9344 box pins, 0 differences, 33 s
   reference: EQUIVALENT (exit 0): 11875 of 11875 points compared, 1133 outputs and 9344 box pins, 0 differences, 33 s

With ``FOLD_FAULT=1`` the reference is release 1.2's RTL, and the proof
fails, as it must:

.. code-block:: text

   reference: NOT-EQUIVALENT (exit 1): 11875 of 11875 points compared, 1133 outputs and 9344 box pins, 1 differences, first at ahb_hresp, 126 s

Partition
---------

The first layout (r21a) placed spares on a 20 um grid, 20 clusters, and
left the spare flops on ``core_clk`` while the tree was built. The tree step
then read the registers' mean at 217.0 ps against 192.1 ps in release 1.3:
each spare flop in a channel had got a branch of its own, as review finding
V2 had warned. The cover of the review's fix (r21b) placed 13 clusters, and
the flops now join the tree only once it is built. The mean at the tree step
came back to 177.6 ps.

The SRAM clock buffers are one ``BUFx12f_ASAP7_75t_L`` each, under the M5
strap nearest their pins, and the grid's strap offset keeps every pair
0.93 um from every SRAM pin edge. Global routing had free tracks on every
edge after its last reroute (first route: 8 gcell edges over by 8 tracks),
where release 1.2's fixed buffers had left up to 13 edges over.

Port registers took three tries:

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule at the tree step
     - Port registers from the mean, routed, SS / FF
     - Power
   * - r21b
     - leaf driver's own cell after it, leaves more than 25 ps early
     - -31.5 / -18.8 ps, 87 over 30 ps
     - \-
   * - r21c
     - as r21b at 20 ps, three rounds
     - -20.4 / -13.7 ps
     - 25.288 mW, over the 25.23 mW goal
   * - r21d
     - one buffer at the trunk tap above an early register
     - stopped at the tree step: -44.9, -35.1, -28.1 ps in three rounds
     - \-
   * - r21e
     - ``BUFx2_ASAP7_75t_L`` ahead of the leaf driver, 20 ps, three rounds
     - -18.6 / -10.5 ps
     - 25.22 mW

In r21c the 23 buffers after the leaf drivers drove the leaves themselves
and took 0.150 mW. In r21d the tap delay moved the region's other registers
and the mean with the port registers (182.4 to 197.3 ps), so the gap did not
close. In r21e each small buffer drives one pin, and the 23 take 0.035 mW.
``gec_slice`` gave SIGNOFF PASS on r21e's layout:

.. code-block:: text

   ir     0.49957 % (at most 1), 3.5 mV at rebuffer2818 (63.153, 52.65)
   goals  25.22 (at most 25.23), 2676.6 (at most 2700), 0.49957 (at most 0.95)
   SIGNOFF PASS gec_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Top
---

.. list-table::
   :header-rows: 1

   * - Trial
     - First stage's taps
     - First stage from the strip's mean at FF
     - Hold buffers
     - Partition offsets at SS
   * - r21f
     - one, fed one stage before the end of the delay line
     - -36.3 ps
     - 2,411 (2,027 on ``u_broadcast*.in_data``)
     - +20.8 to +24.3 ps
   * - r21g
     - one, after six stages
     - -15.6 ps
     - 963 (492 on ``u_in_skid.second_data``)
     - +10.5 to +15.7 ps
   * - r21h
     - as r21g, with r21e's partition
     - -12.7 ps with the new ECO margins
     - 925, then 1,183 with the ECO margins below
     - +6.4 to +8.9 ps
   * - r21i
     - head entry after six stages, second entry after five
     - -12.3 and -21.7 ps
     - 683
     - +12.9 to +16.0 ps

The early taps drive no clock gate, so the tree builder gives their leaves
none of the delay that brings the strip's ungated registers to its gated
ones. r21f's first stage came out far earlier than the plan's one stage of
lead, and its fanout to the broadcast registers needed the buffers that its
inputs no longer did. With six stages the inputs and the fanout share the
hold slack. r21h's count moved from 925 to 1,183 when the partition's new
ECO margin changed its views and the top was placed again, most of it on the
second entry, which the inputs reach without the head's select. Its own tap,
one stage earlier (r21i), took those buffers off:

.. code-block:: text

   hold buffers by the register they serve, r21i
   307  u_broadcast*.in_data   D
   159  u_in_skid.head_data    SI (scan hops from the second entry)
    30  u_in_skid.second_data  D
    28  input buffers          A

Hold margins
------------

``make hold-gap-gec_slice`` and ``hold-gap-gec_top`` on the layouts of r21e
and r21h, each against its sign-off run:

.. code-block:: text

   gec_slice FF  compared 310  gap min / 5% / median / 95% / max  -2.04 / -0.32 / 3.36 / 10.38 / 10.76  worst sign-off slack 7.11
   gec_top   FF  compared 1741 gap min / 5% / median / 95% / max  -3.32 / -1.98 / -0.56 / 6.43 / 12.29  worst sign-off slack 5.00

The ECOs had repaired to 6.5 ps since run r17, whose gap was 6.2 ps. They
now repair to the gap and 2 ps more, 4.5 ps in the partition and 5.5 ps at
the top, since a lower margin brings other endpoints to it. The partition's
ECO then took out 21 hold buffers that the routed layout did not need.

Failed or unchecked
-------------------

- The top's whole sign-off ran on r21h's layout up to the IR drop check
  (every check passed up to there) and was stopped for the release run. The
  release run's sign-off is the one that covers r21i.
- The hold gap was measured on r21e and r21h, not on the release layouts;
  run r22 measures it again.
- ``.ci/run`` on a clean clone of 38a03ed failed one line: ``sim-mac3``, the
  three-column build, fails the locked testbench's core reset run, whose
  ``DROP_INFO`` check comes before the malformed beat reaches the front end
  at half rate. The run stays in as a listed miss (``signoff/pending``).
