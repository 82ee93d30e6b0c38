Golconda-EC integration notes
=============================

The top level ``gec_top`` holds eight copies of the hardened partition
``gec_slice`` in two rows of four, over a strip along the south edge that
holds the top's own logic. Column c (west to east) has ``u_slice(2c)`` in the
near row and ``u_slice(2c+1)`` in the far row, and every partition is placed
in the same orientation with its signal and clock pins on its south edge. The
broadcast registers and the output buffer registers sit in the strip,
bit-sliced under the column that they serve. These notes give the port budgets
that one partition must meet in all eight sites, and how clocks, resets and
scan are joined between the levels.

Sites
-----

We derive the budgets from two sites. The far row's outer columns give the
longest paths, because their buses climb over a whole near-row partition and
sit at the ends of the top's clock tree. The near row's inner columns give the
shortest paths, because their pins lie just above the strip registers, next to
the clock root in the middle of the south edge.

The placed top (run r06) has a 459 x 229.5 um die, a strip of about 33 um,
partitions of 104.76 x 89.1 um and channels of 10.15 um between columns and
10.26 um between rows. The near row starts just above the strip and the far
row 99.4 um higher.

.. list-table::
   :header-rows: 1

   * - Site
     - Instances
     - Path from strip register to partition pin
     - Corner
   * - Far row, outer columns
     - ``u_slice1``, ``u_slice7``
     - Up to 150 um, over the near row on M7 with a jog on the reserved M6
       tracks
     - SS, max RC
   * - Near row, inner columns
     - ``u_slice2``, ``u_slice4``
     - Down to a few um, straight up from the strip
     - FF, min RC

Partition port budgets
----------------------

Each term below is for one strip register and one partition pin. Register
figures are for the kit's scan flop (``SDFHx1``) with a small load, taken from
its Liberty. The route figures were first set from the floorplan estimate, and
the placed top has since been measured against them (below).

.. list-table::
   :header-rows: 1

   * - Term
     - Far outer, SS
     - Near inner, FF
   * - Clock to output of the strip register
     - 80 ps (RVT)
     - 25 ps (SLVT)
   * - Route between strip and partition pin
     - 320 ps
     - 5 ps
   * - Setup of the strip register (outputs only)
     - 45 ps
     -
   * - Hold of the strip register (outputs only)
     -
     - 2 ps
   * - Skew margin between the levels
     - 50 ps
     - 50 ps

The skew margin covers two things. A strip register may be clocked up to
30 ps from the top's mean arrival, which is the sign-off bound on registers
at ports on ASAP7. The top's tree is balanced against the partitions'
insertion delay, and we allow 20 ps between the two means.

The budgets count from the partition's mean clock arrival, as sign-off
measures them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Derivation
     - Value
   * - ``cmd_valid``, ``cmd_word``, ``in_data``, ``out_ready``,
       ``core_rst_n``
     - Input delay, max
     - 80 + 320 + 50
     - 450 ps
   * - same
     - Input delay, min
     - 25 + 5 - 50
     - -20 ps
   * - ``out_data``, ``out_valid``
     - Output delay, max
     - 320 + 45 + 50 = 415, rounded up
     - 420 ps
   * - same
     - Output delay, min
     - 5 - 2 - 50 = -47, rounded down
     - -50 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - Input and output delay in ``func``
     - The top's budget for its own ports
     - 0 to 500 ps
   * - every port
     - Input and output delay, max, in ``shift``
     - The specification's shift budget
     - 5 ns
   * - every port but the scan ports
     - Input and output delay, min, in ``shift``
     - The same clock edge as in ``func``, so the same hold budget; a minimum
       of 0 ps let the partition's outputs change 50 ps sooner than the top's
       side of the path is built for (flat timing, run r11)
     - -20 ps in, -50 ps out

The partition therefore has 520 ps from an input pin to its register's setup,
and 550 ps from its register's clock to an output pin, after the 30 ps setup
uncertainty. For hold it must keep every input path at FF longer than 28 ps
(the 20 ps of the min budget and the 8 ps hold uncertainty) plus its
register's hold, and no output may
change until 58 ps after its mean clock arrival. Its hold repair adds the delay
for that, once, and every site then has margin.

The top must meet the mirror of these figures. From a strip register to a
far outer pin it has 400 ps at SS including the register's clock to output,
and from a far outer pin back to a strip register 320 ps before that
register's setup. The reset net counts as a broadcast input. Each slice's
``core_rst_n`` and ``out_ready`` therefore come from registers of their own
beside that slice's broadcast register, and the top reads no slice's
``out_valid`` at all: a model of the slices' output FIFOs in the strip gives
the output buffer its valid.

.. list-table:: Measured on the placed top, run r06 (estimates: placed views, no routing)
   :header-rows: 1

   * - Bus
     - Far outer, SS, latest
     - Near inner, FF, earliest
   * - ``in_data``
     - 320 ps (133 um)
     - 40.9 ps
   * - ``cmd_word``
     - 299 ps (150 um)
     - 42.3 ps
   * - ``cmd_valid``
     - 177 ps
     - 43.0 ps
   * - ``out_ready``
     - 197 ps
     - 62.2 ps
   * - ``core_rst_n``
     - 211 ps
     - 44.5 ps
   * - ``out_data`` (pin to strip register)
     - 174 ps (162 um)
     - 0.5 ps

Every input arrives at least 130 ps before its 450 ps budget, and no near-row
input arrives before 40 ps, well after the -20 ps minimum. ``make paths-gec_top``
repeats the measurement.

The numbers stand once, at the head of the budget section of the partition's
constraints, and the sign-off configuration of the partition holds them as its
port limits. Flat timing at SS and FF must list every partition port's slack
against these budgets in all eight sites.

Clocks
------

``core_clk`` (1.0 GHz) reaches every partition and the strip's registers. The
top's tree drives the eight partition clock pins and is balanced against the
partitions' insertion delay, so that the means of the two levels stay within
the 20 ps above. ``hclk`` (500 MHz) clocks only the AHB-Lite slave and the
request side of the register bridge in the strip. The two clocks are
asynchronous.

Both levels share one constraint file each, and the variable ``SDC_MODE``
selects the use.

.. list-table::
   :header-rows: 1

   * - ``SDC_MODE``
     - Use
     - Clocks
     - ``scan_en``
   * - ``func``
     - Sign-off, functional mode
     - 1.0 ns and 2.0 ns
     - Held at 0
   * - ``shift``
     - Sign-off, scan shift
     - 10 ns both
     - Held at 1
   * - ``flow`` (unset)
     - Synthesis, placement and routing
     - 1.0 ns and 2.0 ns
     - Free, with its 5 ns budget
   * - ``view``
     - Timing views of the partition
     - 1.0 ns
     - Free, with its 5 ns budget

The flow leaves ``scan_en`` free, so that gated registers keep their clock and
hold repair sees the shift paths. Its scan ports keep the 5 ns budget of the
shift mode, with a setup check over one 10 ns shift period and the hold check
at the launch edge. The ``view`` use differs from ``flow`` only in having no
driving cells, because the timing model would add a driver's delay to every
arc that it writes, while the top times its own drivers. Each corner's view
must be written in a session with that corner alone.

Derates are 5% early and late on every cell and net. The SRAM has a typical
view only, so its arcs carry 10% at every corner, and paths through it are
estimates.

Crossings
---------

Every path between the two clocks is bounded by one core period with
``set_max_delay -ignore_clock_latency``, and has no hold check. The bound keeps
each held bus ahead of the synchronized signal that selects it, which comes at
least two cycles of the receiving clock later.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Kind
   * - ``core_rst_n`` pin
     - ``core_clk`` reset synchronizer, and the core-in-reset flag on ``hclk``
     - Two-stage ``gec_sync``
   * - ``hresetn`` pin
     - ``hclk`` reset synchronizer
     - Two-stage ``gec_sync``
   * - Bridge request (``hclk``)
     - Core side of the bridge
     - Two-stage ``gec_sync``
   * - Bridge acknowledge (``core_clk``)
     - AHB-Lite slave
     - Two-stage ``gec_sync``
   * - Held address, byte mask, write flag and write data (``hclk``)
     - Registers and tables
     - Held bus, read once the synchronized request is seen
   * - Held read data (``core_clk``)
     - AHB-Lite read data register
     - Held bus, taken once the synchronized acknowledge is seen

Resets
------

``core_rst_n`` and ``hresetn`` are asynchronous pins, bounded to one core
period from the pin to the first synchronizer stage. Each domain has its own
two-stage synchronizer, and every register behind it is reset synchronously,
because no ASAP7 scan flop has an asynchronous reset. Each partition's
``core_rst_n`` is a registered copy of the top's synchronized core reset, one
cycle later, so at the partition it is an ordinary input with the broadcast
budget. The partition has no reset synchronizer of its own.

Scan
----

``scan_en`` goes to every scan flop and to the test enable of every clock gate
at both levels. It has no flop of its own, and the top must buffer it to all
eight partitions and its own registers.

.. list-table::
   :header-rows: 1

   * - Scan ports of ``gec_top``
     - Connected to
   * - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - ``scan_in[3:0]`` and ``scan_out[3:0]`` of ``u_slice(k)``
   * - ``scan_in[38:32]``, ``scan_out[38:32]``
     - The top's own ``core_clk`` chains
   * - ``scan_in[39]``, ``scan_out[39]``
     - The top's ``hclk`` chain

Chains never mix clocks, and none ends on a synchronizer's first stage. They
are stitched in layout at each level, so the RTL ties the scan outputs low.

In the partition's ``func`` mode the scan ports keep the top's 500 ps budget,
which the partition meets easily. At the top, ``func`` cuts the scan ports'
paths instead. With ``scan_en`` at 0 a scan input reaches only deselected scan
inputs of flops, and ``scan_out`` carries no functional data, while the far
partitions lie too far from the middle of the south edge for a 1 ns budget.
The equivalence checks hold ``scan_en`` at 0 and show that no functional
register depends on a scan input. The ``shift`` mode times all of these paths
at 10 ns.

SRAM power view
---------------

Sign-off adds the specification's 2 mW to each SRAM on top of its Liberty
power, and the kit's view states 1.345 pJ for every clock edge, about 5.4 mW
at 1 GHz. The power run therefore reads a copy of the view without internal
or leakage power at the typical corner, so that each SRAM counts exactly
2 mW. The copy is written into the build folder by
``scripts/sram_power_view.tcl``, and its timing arcs are those of the kit's
view.
