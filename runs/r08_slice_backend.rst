r08: partition clock tree, routing and first full sign-off
==========================================================

The partition was taken from placement through clock tree, global and
detailed routing, the ECO stage, GDS and a routed abstract, at SS and FF, and
then signed off in full.

.. list-table:: Slack by stage (ps)
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - SS hold
     - FF setup
     - FF hold
   * - After clock tree
     - +156.0
     - +32.3
     - +337.3
     - +10.0
   * - After global route
     - +110.2
     - +29.5
     - +312.3
     - +10.0
   * - After detailed route, extracted
     - +150.8
     - +24.7
     - +337.7
     - +9.7
   * - Sign-off, worst of func and shift
     - +104.5
     - +32.9
     - +310.3
     - +8.7

Total negative slack was zero at every stage. Three problems were found and
fixed on the way.

- The SRAM clock pins, hung on leaf nets of the register tree, broke the tree
  and left hold at -101 ps. Each SRAM now gets its own buffer on an ungated
  tree net that the clock reaches ahead of the registers, so the SRAMs are
  clocked 18 to 62 ps early and their 50 ps hold is met with 11 hold buffers
  in all.
- The first detailed route left 99 M4 shorts at the SRAM pins: a via up to
  M5 left a stub whose patch reached the macro's supply rails. M5 is now
  closed over each pin column of the SRAMs.
- Global routing overflowed on M6 at the platform's 0.25 adjustment, and the
  keep-out beside the SRAM pin edges was too narrow. With no adjustment on M6
  and a 2.16 um keep-out, global routing ends with no overflow and the router
  with no violation.

Sign-off (``signoff run signoff/gec_slice.toml``) passed 26 checks, among them
bench, coverage (100% of lines and branches), mutants (30 of 30 and 20 of 20),
equivalence, the RTL match, crossings, placement, routing, power, IR drop,
DRC, LVS, slack, clocks and electrical:

.. code-block:: text

   PASS  ir     drop/VDD 0.88786 % (at most 1), 6.21 mV at u_bank3.u_sram_high.u_macro_clock_buffer
   PASS  power  25.23 mW on the run test=workload, mode func, corner TT
   figures: router_violations=0 drc_violations=0 setup_slack_func_SS_ns=0.104 hold_slack_func_FF_ns=0.0087

Two checks failed. ``gatesim`` failed every run from seed 3 and from all ones,
because the top's assertion on the output model was armed before the reset had
reached the registers that it compares. The RTL now includes the reset pin in
its condition, and gate-level simulation is being repeated. ``record`` needs a
run with ``--record`` once the layout is accepted.

The partition has 18,087 placed cells (13,942 at synthesis), 2,781 um2 of
standard cells, 56.9% utilization, 221 clock buffers, 2,055 hold buffers
(mostly on scan hops), 25.2 mW at the workload, 255 ps clock latency and
46.8 ps skew. Hold at FF is 8.7 ps, against the 4 to 6 ps that flat timing is
said to read worse, which the flat run at the top must confirm.
