r29: release run of release 3.1
===============================

A clean clone of commit 9d5d9aa with an empty build folder ran ``make
signoff SIGNOFF_RECORD=--record`` on 8 threads (started 20:52 UTC). It built
both levels to GDS at 832 ps, signed off each level at both grades and ran
every own check. The top's layout is trial i of run r28; the partition's
final DEF is byte for byte the one that release 3.0's sources build.

A first start with ``SIGNOFF_RECORD="--record --release"`` built both
layouts and stopped at the first sign-off, which refuses to write the record
in a release run; the release bars ran afterwards on their own (below).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gec_slice_1200   28 passed; setup +35.3 ps, hold +3.7 ps, 30.23 mW, IR 0.660%,
                                 cell area 2,712.7 um2, port registers within 14.3 ps
   SIGNOFF PASS gec_top_1200     30 passed; setup +13.9 ps, hold +3.7 ps, 263.09 mW, IR 2.233%,
                                 cell area 5,361.0 um2, port registers within 19.8 ps
                                 (2,139 listed registers are not held to the mean arrival);
                                 faults 7 of 7, the three new ones included
   SIGNOFF PASS gec_slice        28 passed; setup +203.3 ps, 25.18 mW, IR 0.549%
   SIGNOFF PASS gec_top          30 passed; setup +181.9 ps, 219.12 mW, IR 1.860%

The workload of the bench starts 57 ns later than in release 3.0 (381 ns
against 324 ns), because each register write takes two ``hclk`` cycles more,
so the partition's power, taken over the workload's window, reads 30.23 mW
against 30.33 mW in run r27 on the same partition.

Release bars
------------

In the release clone, on this build and with runs/signoff.csv from the
run, ``signoff run --release`` gave:

.. code-block:: text

   SIGNOFF PASS gec_top_1200: 31 passed; not applicable: lock, frozen, antenna
     (record 21 of 21 figures equal the run's, goals 6 of 6, faults 7 of 7)
   SIGNOFF PASS gec_slice_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The clone has no lock folder beside it, so lock was not applicable there;
``signoff lock`` in the working checkout gives LOCK PASS. ``make handoff
HANDOFF_RUN=r29`` wrote and checked all 38 views (the manifest names commit
9d5d9aa with the run's runs/signoff.csv uncommitted), and ``make picture``
drew the committed pictures.

Own checks
----------

.. code-block:: text

   make signoff: 31 passed, 1 failed, 149 minutes (20:52 to 23:21 UTC)
   flat-gec_top        func_slow setup +13.4 ps, hold +22.0 ps; func_fast hold +4.9 ps;
                       every partition port meets its budget and has flat slack in all eight sites
   flat-gec_top_1000   func_slow setup +181.4 ps; func_fast hold +4.9 ps; all ports met
   clock-figures       strip mean 310.8 ps (SS), 208.7 ps (FF); AHB mean 87.0 ps, 51.2 ps;
                       partition offsets +6.5 to +14.8 ps (SS), -2.6 to +8.6 ps (FF)
   top-pins            2,295 signal pins, the supply straps and 144 bumps equal release 2.1's
   equivalence         gec_slice and gec_top final netlists exit 0; fold against release 2.1 exit 0
   scan, xcheck        every chain shifts; no control output unknown after reset, both orders
   hold buffers        gec_slice 630 (bound 700), gec_top 488 (bound 1,036)
   slvt                gec_slice 1.0%, gec_top 14.0% (bound 35%)
   spares              0.74% and 0.59%, reach 22.7 and 34.9 um
   spare-leaves-gec_top  FAIL 13 of 22 spare flops on early taps (signoff/pending)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (r27)
     - Release 3.1 (r29)
   * - Setup at SS: partition, top, flat at 1.2 GHz (ps)
     - +35.3, +2.8, +4.3
     - +35.3, +13.9, +13.4
   * - Setup at SS at 1.0 GHz (ps)
     - +203.3, +170.8, +172.3
     - +203.3, +181.9, +181.4
   * - Hold: partition, top, flat (ps)
     - +3.8, +3.8, +5.6
     - +3.7, +3.7, +4.9
   * - Power at 1.2 GHz: partition, top (mW)
     - 30.33, 264.45
     - 30.23, 263.09
   * - Power at 1.0 GHz: partition, top (mW)
     - 25.26, 220.24
     - 25.18, 219.12
   * - IR drop at 1.2 GHz: partition, top
     - 0.664%, 2.241%
     - 0.660%, 2.233%
   * - IR drop at 1.0 GHz: partition, top
     - 0.552%, 1.866%
     - 0.549%, 1.860%
   * - Cell area: partition, top (um2)
     - 2,712.7, 5,342.9
     - 2,712.7, 5,361.0
   * - Hold buffers; SLVT share: partition, top
     - 630, 680; 1.0%, 12.1%
     - 630, 488; 1.0%, 14.0%
   * - Top port registers from the mean, not listed (ps)
     - 46.3 on one tag register, the output words and tag exempted
     - 19.8, only the first stage listed
   * - Strip mean at SS and FF; AHB mean (ps)
     - 305.1, 204.2; 90.5, 52.9
     - 310.8, 208.7; 87.0, 51.2
   * - Throughput and close latency
     - 1,000, 1,000, 6
     - 1,000, 1,000, 6

Not run or open
---------------

- ``spare-leaves-gec_top`` fails: 13 of the top's 22 spare flops hang on early-tap leaves, against 9 on release 3.0's layout. It stays in ``signoff/pending``.
- No crosstalk analysis was run, and the ``hclk`` ratio of 2.4 is not
  simulated, as in release 3.0.
