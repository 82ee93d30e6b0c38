r04 to r06: top-level placement
===============================

The top places the eight partitions from the placed partition's abstract on a
459 x 229.5 um die (2:1), in two rows of four with 10.15 um channels between
columns and 10.26 um between rows. The top's own cells fill a 33 um strip
along the south edge, about a third full, with each slice's broadcast
registers in a band under its column. All 2,295 signal pins lie on the south
edge on M5.

In r04 setup at SS with ideal clocks missed by 42.1 ps on 163 endpoints, all
load enables of the input buffer, and the partition port paths were measured
from the strip's registers to the partition pins:

.. list-table::
   :header-rows: 1

   * - Path
     - Far outer site, SS
     - Near inner site, FF
   * - ``in_data``
     - 135 um, 301 ps
     - 43.7 ps
   * - ``cmd_word``
     - 157 um, 336 ps
     - 41.8 ps
   * - ``out_ready`` (one register for all eight)
     - 297 um, 542 ps
     - 75.4 ps
   * - ``core_rst_n`` (one register for all eight)
     - 344 um, 608 ps
     - 89.2 ps
   * - ``out_valid`` (eight-way AND into the credit logic)
     - 346 um, 516 ps
     - 64.1 ps

Three of these exceed the 450 ps input and 420 ps output budgets of the
partition. For r05 the RTL was changed so that each slice gets its own
registered copy of ``out_ready`` and of the synchronized reset, placed with its
broadcast register under its column, and the output buffer took
``u_slice2``'s ``out_valid`` alone. The worst setup slack was then -17.5 ps (TNS
-35 ps), but ``u_slice2``'s ``out_valid`` still reached the enables of every
output buffer lane across the die in 488 ps, over its 420 ps budget.

For r06 the top no longer reads any slice's ``out_valid``. A small exact model
of the slices' output FIFOs in the strip (``gec_out_model``) gives the output
buffer its valid, and an assertion checks that all eight slices agree with it.
The input buffer's data registers now load whenever ready is high, so that
``s_axis_tvalid`` drives only the valid bits. A repeat of r05 without this
change had missed by 32.4 ps (TNS -1,092 ps) on those enables.

.. list-table::
   :header-rows: 1

   * - Path (r06)
     - Far outer site, SS
     - Near inner site, FF
   * - ``in_data``
     - 133 um, 320 ps
     - 40.9 ps
   * - ``cmd_word``
     - 150 um, 299 ps
     - 42.3 ps
   * - ``out_ready``
     - 118 um, 197 ps
     - 62.2 ps
   * - ``core_rst_n``
     - 119 um, 211 ps
     - 44.5 ps
   * - ``out_data``
     - 162 um, 174 ps
     - 0.5 ps

In r06 setup at SS with ideal clocks meets by 61.9 ps and every partition port
path lies within its budget, with 130 ps to spare at the worst input. These
figures rest on the placed partition's views and a placed top, and are
estimates until both levels are routed.
