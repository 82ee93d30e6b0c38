Runs
====

One row per run that decided something. Slack is at SS with ideal clocks
until the clock tree is built. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - both
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - slice 4,388, top 41,865
   * - `r02 <r02_slice_placement.rst>`_
     - gec_slice
     - detailed placement
     - +188.6
     - 0
     - +1.5
     - \-
     - \-
     - 4,716 (89.64 x 103.14 um outline)
   * - `r03 <r02_slice_placement.rst>`_
     - gec_slice
     - detailed placement
     - +178.3
     - 0
     - +0.4
     - \-
     - \-
     - 4,852 (104.76 x 89.1 um outline)
   * - `r04 <r04_top_placement.rst>`_
     - gec_top
     - detailed placement
     - -42.1
     - -2,367
     - +8.8
     - \-
     - \-
     - 79,632 (459 x 229.5 um die)
   * - `r05 <r04_top_placement.rst>`_
     - gec_top
     - detailed placement
     - -17.5
     - -35
     - +2.4
     - \-
     - \-
     - 79,632
   * - `r06 <r04_top_placement.rst>`_
     - gec_top
     - detailed placement
     - +61.9
     - 0
     - +1.6
     - \-
     - \-
     - 79,632
   * - `r07 <r07_bench_first_pass.rst>`_
     - both
     - testbench on RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r08 <r08_slice_backend.rst>`_
     - gec_slice
     - sign-off
     - +104.5
     - 0
     - +8.7
     - 0
     - 0
     - 2,781 cells, 2,247 SRAM
   * - `r09 <r09_slice_signoff.rst>`_
     - gec_slice
     - SIGNOFF PASS
     - +104.5
     - 0
     - +8.7
     - 0
     - 0
     - 2,781 cells, 2,247 SRAM
   * - `r10 <r10_top_mutants.rst>`_
     - gec_top
     - mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r11 <r11_top_backend.rst>`_
     - gec_top
     - whole sign-off, FAIL
     - +62.6
     - 0
     - +10.4
     - \-
     - \-
     - 39,115 cells of its own
   * - `r12 <r12_signoff_both_levels.rst>`_
     - both
     - make signoff, SIGNOFF PASS at both levels
     - +104.5 and +88.8
     - 0
     - +8.7 and +3.6
     - 0
     - 0
     - partition 2,781 cells, 2,247 SRAM; top 5,782 of its own
   * - `r13 <r13_top_hold_release_bars.rst>`_
     - gec_top
     - ECO hold margin, release bars in the working checkout
     - +89.7
     - 0
     - +16.3
     - 0
     - 0
     - 6,023 of its own
   * - `r14 <r14_release_1_0.rst>`_
     - both
     - release run: make signoff, make handoff, release bars
     - +104.5 and +89.7
     - 0
     - +8.7 and +16.3
     - 0
     - 0
     - partition 2,781, top 6,023 of its own
   * - `r15 <r15_area_recovery.rst>`_
     - both
     - development runs to GDS, sign-off of r15f
     - +189.0 and +92.0 (ECO views)
     - 0
     - +2.3 and +4.1 (ECO views)
     - 0
     - 0
     - partition 2,665, top 5,280 of its own; hold buffers 664 and 3,118
   * - `r16 <r16_release_1_1.rst>`_
     - both
     - release run: make signoff, make handoff, release bars
     - +191.0 and +66.5
     - 0
     - +1.5 and +3.0
     - 0
     - 0
     - partition 2,665, top 5,280 of its own; hold buffers 664 and 3,114
   * - `r17 <r17_clock_structure.rst>`_
     - both
     - development runs of the clock trunks to GDS and flat timing, sign-off
       timing of r17m and r17n
     - +141.1 and +106.0 (sign-off)
     - 0
     - +2.98 and +5.58 (sign-off)
     - 0, and one track on one edge at the top in r17l
     - 588 in r17k, 0 otherwise
     - hold buffers 561 and 2,592, placed cells 16,622 and 31,758
   * - `r18 <r18_release_1_2.rst>`_
     - both
     - release run: make signoff, make handoff, release bars
     - +203.3 and +124.9
     - 0
     - +5.8 and +5.6
     - 0
     - 0
     - partition 2,677, top 5,233 of its own; hold buffers 653 and 2,223;
       power 25.46 and 218.76 mW, over their goals
   * - `r19 <r19_release_1_2.rst>`_
     - both
     - partition tree variants r19a to r19l to GDS, sign-off's slack, clocks,
       power and electrical checks on r19l; release run: make signoff, make
       handoff, release bars
     - +188.3 and +103.2
     - 0
     - +5.1 and +5.0
     - 0 in the release; 1 to 13 tracks in r19b, r19c and three SRAM clock
       buffer trials
     - 0
     - partition 2,656, top 5,194 of its own; hold buffers 577 and 2,068;
       power 25.15 and 216.00 mW
   * - `r20 <r20_release_1_3.rst>`_
     - gec_top_eco1
     - netlist update trials r20a to r20c, clock leaf rules r20d to r20j,
       sign-off's slack and clock checks on r20h to r20j; release run: make
       signoff, make handoff, release bars
     - +81.6 (ECO'd top)
     - 0
     - +2.2 (ECO'd top)
     - \- (incremental global route)
     - 0
     - ECO'd top 5,214; 192 cells added, 58 removed, 856 nets rerouted;
       power 216.04 mW
   * - `r21 <r21_release_2_0_layouts.rst>`_
     - both
     - partition trials r21a to r21e to GDS, sign-off on r21e; top trials
       r21f to r21i to GDS with flat timing, sign-off on r21h up to the IR
       drop check; hold gap on r21e and r21h
     - +186.5 and +62.8 (top at its ECO)
     - 0
     - +7.1 and +5.6
     - 0 after the last reroute in every trial
     - 0
     - partition 2,677, top 5,132 of its own; hold buffers 469 and 683 at the
       end (2,411 in r21f); partition power 25.288 mW in r21c, 25.22 mW in
       r21e
   * - `r22 <r22_release_2_0.rst>`_
     - both
     - release run: make signoff, make handoff, release bars
     - +186.6 and +71.9
     - 0
     - +4.4 and +3.1
     - 0
     - 0
     - partition 2,673, top 5,132 of its own; hold buffers 469 and 683;
       spares 169 and 273 cells; power 25.21 and 217.23 mW
   * - `r23 <r23_eco2_trials.rst>`_
     - gec_top_eco2
     - ECO on release 2.0's routed top, frozen check, sign-off
     - +71.9
     - 0
     - +3.1
     - 0
     - 0
     - top 5,132 of its own, unchanged; 0 cells added; 30 nets rerouted;
       11 spares used
   * - `r24 <r24_release_2_1.rst>`_
     - all three
     - release run: make signoff, make handoff, release bars
     - +186.6, +71.9 and +71.9
     - 0
     - +4.4, +3.1 and +3.1
     - 0
     - 0
     - as r22; ECO'd top 0 cells added, 30 nets rerouted; power 217.24 mW
   * - `r25 <r25_release_2_1_at_832ps.rst>`_
     - both
     - release 2.1's routed layouts timed at 832 ps
     - partition +18.6; top -96.1; flat -105.2
     - top -19,290
     - +4.4 partition; +25.6 and +5.6 flat
     - \-
     - \-
     - as r24
   * - `r26 <r26_first_1200_layouts.rst>`_
     - both
     - GDS at 832 ps; sign-off of both levels at 1.2 GHz
     - partition +35.3; top -16.3
     - top -3,707
     - partition +3.8; top +5.6 (flow)
     - 0
     - 0
     - partition 2,712.7
   * - `r27 <r27_release_3_0.rst>`_
     - both
     - release run: GDS, four sign-off configurations, own checks, hand-off
     - 1.2 GHz: partition +35.3, top +2.8, flat +4.3; 1.0 GHz: +203.3,
       +170.8, +172.3
     - 0
     - +3.8, +3.8 and +5.6
     - 0
     - 0
     - partition 2,712.7; top 5,342.9
   * - `r28 <r28_release_3_1_top.rst>`_
     - gec_top
     - GDS from the fixed RTL, nine trials; sign-off's slack, clocks,
       electrical and parasitics at 1.2 GHz
     - +13.9 (flat +13.4)
     - 0
     - +3.7 (flat +4.9)
     - none after padding (1 track before)
     - 0
     - top 5,360.8
   * - `r29 <r29_release_3_1.rst>`_
     - both
     - release run: GDS, four sign-off configurations, own checks, hand-off
     - 1.2 GHz: partition +35.3, top +13.9, flat +13.4; 1.0 GHz: +203.3,
       +181.9, +181.4
     - 0
     - +3.7, +3.7 and +4.9
     - 0
     - 0
     - partition 2,712.7; top 5,361.0
   * - `r30 <r30_release_3_1.rst>`_
     - both
     - the top's spare flops moved off the early taps by the ECO stage (two
       trials); release run: GDS, four sign-off configurations, own
       checks, hand-off
     - 1.2 GHz: partition +35.3, top +11.9, flat +12.7; 1.0 GHz: +203.3,
       +179.9, +180.7
     - 0
     - +3.8, +4.5 and +5.6
     - 0
     - 0
     - partition 2,712.7; top 5,361.9
