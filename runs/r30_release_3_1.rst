r30: the top's spare flops off the early taps, and release 3.1's release run
============================================================================

Run r29's top hung 13 of its 22 spare flops on leaves of the shard inputs'
early taps, against the target of none there (specification, Release 3.0,
Targets; ``make spare-leaves-gec_top``). This run moves them and makes the
release run of release 3.1 again. The partition and its sources are
unchanged.

Trials
------

Both trials ran on 8 threads in the build of run r29, from the top's tree
stage, on r29's placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - the hook after the tree holds every net below the early taps under
       ``dont_touch`` while the spare flop step runs, so that the step
       passes them by
     - all 22 spare flops on strip leaves, the farthest 18.8 um from its
       leaf; but global routing's repairs came out otherwise, the routed
       top kept +2.2 ps of setup at SS (r29: +16.6 ps), the ECO stage
       delayed five output-word leaves (110 registers clocked apart) and
       ended at +1.3 ps on the ready's fan-out to the output words. Not
       taken.
   * - b
     - the tree stage as in r29; the ECO stage moves each spare flop on an
       early tap's leaf to the nearest leaf of ``core_clk`` whose way back
       to the port passes buffers alone and no early tap, and routes the
       changed nets incrementally
     - the routed top equal to r29's (ECO start +16.6 ps); 13 flops moved
       1.4 to 18.8 um, 26 nets rerouted with no router violation; ECO end
       +14.6 ps setup and +5.6 ps hold, no output register clocked apart;
       ``spare-leaves-gec_top`` passes; sign-off's ``slack``, ``clocks``,
       ``electrical`` and ``parasitics`` at 1.2 GHz pass (+11.9 ps setup,
       +4.5 ps hold at FF). Taken.

Trial a shows how little the tree's leaves may change before the repairs
of global routing take another course: 13 register clock pins on other
leaves cost 14 ps on the ready's fan-out, the tightest path of the 1.2 GHz
grade (design review, T2). The ECO stage changes only the moved flops'
clock nets and the leaves that they leave and join, on a layout whose
repairs are done.

.. code-block:: text

   ECO spare flop spare_000_flop_0: from clknet_leaf_0_clock_trunk_early2_net to clknet_leaf_36_clock_trunk_strip2_net, 18.8 um from its nearest pin
   ECO spare flop spare_015_flop_0: from clknet_leaf_3_clock_trunk_earliest2_net to clknet_leaf_39_clock_trunk_strip2_net, 1.4 um from its nearest pin
   ECO: 26 nets changed, 26 wires taken off
   ECO spare flops: 13 moved off the early taps, 0 left there

The moved flop ``spare_020_flop_0`` has the slowest clock pin of the top at
TT, 25.8 ps against sign-off's 60 ps.

Release run
-----------

A clean clone of commit a079ec3 with an empty build folder ran ``make
signoff SIGNOFF_RECORD=--record`` on 8 threads (started 01:12 UTC, 169
minutes). It built both levels to GDS at 832 ps, signed off each level at
both grades and ran every own check. The partition's figures equal run
r29's.

.. code-block:: text

   SIGNOFF PASS gec_slice_1200   28 passed; setup +35.3 ps, hold +3.75 ps, 30.23 mW, IR 0.660%,
                                 cell area 2,712.7 um2, port registers within 14.3 ps
   SIGNOFF PASS gec_top_1200     30 passed; setup +11.9 ps, hold +4.5 ps, 263.10 mW, IR 2.233%,
                                 cell area 5,361.9 um2, port registers within 22.1 ps
                                 (2,139 listed registers are not held to the mean arrival);
                                 faults 7 of 7
   SIGNOFF PASS gec_slice        28 passed; setup +203.3 ps, 25.18 mW, IR 0.549%
   SIGNOFF PASS gec_top          30 passed; setup +179.9 ps, 219.12 mW, IR 1.860%

The partition's hold slack is 3.75 ps in runs r27, r29 and r30 alike; run
r29's record rounded it to +3.7 ps and run r27's to +3.8 ps.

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
HANDOFF_RUN=r30`` wrote and checked all 38 views (the manifest names commit
a079ec3 with the run's runs/signoff.csv uncommitted), and ``make picture``
drew the committed pictures.

A release counts the design's own bench alone for mutants, and its twelve
runs, the most that the design description allows, hold none of release
3.1's runs. In the control draw of ``gec_top_1200`` one mutant survives
there (19 of 20 caught, bar 70%):

.. code-block:: text

   survivor 105 (control): rtl/gec_front_end.v:263: u_broadcast0.u_data_gate.enable stuck at 0
     in 'beat_malformed || beat_conflict || beat_accumulate', in the logic of u_front_end.slot_opening

It holds the front end's slot-opening flag low, which brings back the
``CONFIG`` race of release 3.0. In ``make signoff``, which counts the second
bench as well, ``config_race`` catches it (mutants.csv: caught,
``gec_top_tb.test=config_race``). The same mutant survived run r29's release
bars, whose record did not list it. Release 2.1's two survivors (13 and 15)
survive in both draws, as before.

Own checks
----------

.. code-block:: text

   make signoff: 32 passed, 0 failed, 169 minutes (01:12 to 04:01 UTC)
   flat-gec_top        func_slow setup +12.7 ps, hold +22.0 ps; func_fast hold +5.6 ps;
                       every partition port meets its budget and has flat slack in all eight sites
   flat-gec_top_1000   func_slow setup +180.7 ps; func_fast hold +5.6 ps; all ports met
   clock-figures       strip mean 310.9 ps (SS), 208.8 ps (FF); AHB mean 87.0 ps, 51.2 ps;
                       partition offsets +6.4 to +14.7 ps (SS), -2.7 to +8.5 ps (FF)
   top-pins            2,295 signal pins, the supply straps and 144 bumps equal release 2.1's
   equivalence         gec_slice and gec_top final netlists exit 0; fold against release 2.1 exit 0
   scan, xcheck        every chain shifts; no control output unknown after reset, both orders
   hold buffers        gec_slice 630 (bound 700), gec_top 500 (bound 1,036)
   slvt                gec_slice 1.0%, gec_top 14.0% (bound 35%)
   spares              0.74% and 0.59%, reach 22.7 and 34.9 um
   spare-leaves        gec_slice 14 and gec_top 22 spare flops, each on an ungated leaf,
                       none on an early tap

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (r27)
     - Release 3.1 (r30)
   * - Setup at SS: partition, top, flat at 1.2 GHz (ps)
     - +35.3, +2.8, +4.3
     - +35.3, +11.9, +12.7
   * - Setup at SS at 1.0 GHz (ps)
     - +203.3, +170.8, +172.3
     - +203.3, +179.9, +180.7
   * - Hold: partition, top, flat (ps)
     - +3.8, +3.8, +5.6
     - +3.8, +4.5, +5.6
   * - Power at 1.2 GHz: partition, top (mW)
     - 30.33, 264.45
     - 30.23, 263.10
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
     - 2,712.7, 5,361.9
   * - Hold buffers; SLVT share: partition, top
     - 630, 680; 1.0%, 12.1%
     - 630, 500; 1.0%, 14.0%
   * - Top port registers from the mean, not listed (ps)
     - 46.3 on one tag register, the output words and tag exempted
     - 22.1, only the first stage listed
   * - Strip mean at SS and FF; AHB mean (ps)
     - 305.1, 204.2; 90.5, 52.9
     - 310.9, 208.8; 87.0, 51.2
   * - Top spare flops on early-tap leaves
     - 9 of 22
     - 0 of 22
   * - Throughput and close latency
     - 1,000, 1,000, 6
     - 1,000, 1,000, 6

The top's cell area is 19 um2 over release 3.0's, from the RTL fixes, and
within its bound of 5,902 um2.

Not run or open
---------------

- Mutant 105 survives the design's own bench at a release; only the second
  bench's ``config_race`` catches it (above).
- No crosstalk analysis was run, and the ``hclk`` ratio of 2.4 is not
  simulated, as in release 3.0.
