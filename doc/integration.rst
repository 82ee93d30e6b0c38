Golconda-EC integration notes
=============================

The top level ``gec_top`` holds eight copies of the hardened partition
``gec_slice`` in two rows of four, over a strip along the south edge that
holds the top's own logic. Column c (west to east) has ``u_slice(2c)`` in the
near row and ``u_slice(2c+1)`` in the far row. Every partition is placed in
the same orientation, with its signal and clock pins on its south edge. The
broadcast registers and the output buffer registers sit in the strip,
bit-sliced under the column that they serve. The partition is handed to chip
integration as a hardened block with one set of port budgets for all eight
sites.

Hand-off views
--------------

The partition is delivered as a layout abstract, timing views at three
corners, its routed netlist, parasitics and GDS. The top reads the abstract
and the timing views for its layout and sign-off, and the netlist and
parasitics of all eight copies for flat timing. The views are built from the final
databases and are not committed. ``make handoff`` collects them under
``build/handoff/`` (``gec_slice/``, ``gec_top/`` and ``flat/``), and
``make flat-gec_top`` runs the flat timing of both levels alone.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff/gec_slice/``
     - Made from
   * - Layout abstract
     - ``gec_slice.lef``
     - The routed partition. M1 to M4 are closed over the die, M5 above the
       pins, and M6 everywhere but the reserved bands and the supply straps,
       which are the partition's supply pins.
   * - Timing views
     - ``gec_slice_slow.lib``, ``gec_slice_typical.lib``,
       ``gec_slice_fast.lib``
     - SS, TT and FF, each written in a session with that corner's libraries
       alone, from the ``view`` use of the partition's constraints
   * - Mode constraints
     - ``gec_slice_func.sdc``, ``gec_slice_shift.sdc``
     - The port budgets of each sign-off mode, checked against sign-off's
       port limits
   * - Netlist, parasitics, layout
     - ``gec_slice.v``, ``gec_slice_*.spef``, ``gec_slice.gds``,
       ``gec_slice.odb``
     - The routed partition. One extraction is copied under each corner's
       name, because one set of RC rules serves SS and FF.
   * - Pin list
     - ``gec_slice_pins.tsv``
     - The pins of the final database (see Pin order)
   * - Spare cells
     - ``gec_slice_spares.tsv``, and ``gec_top_spares.tsv`` in
       ``build/handoff/gec_top/``
     - Every spare cell of the final layout, with its master, origin and
       orientation (see Release 2.0)

The ``view`` use has no driving cells, because the timing model would add a
driver's delay to every arc that it writes, while the top times its own
drivers.

One set of port budgets holds in all eight sites, so the partition is signed
off once and one set of views serves all copies. What holds the two sides
together is the top's flat timing, which reads both levels' final netlists
and parasitics, each partition copy with its own, at SS and FF in both
modes. It lists the slack of each partition port against its budget in each
site, and fails if any port misses.

Release 3.1
-----------

Release 3.1 fixes three defects of release 3.0's top (specification, Release
3.1). The partition and its views are release 3.0's, rebuilt from unchanged
sources. The top is a new layout in the same outline, with every pin and
bump in release 2.1's place. For the integrator:

- Every register write takes two ``hclk`` cycles more, since its request to
  the core waits for the synchronized fabric reset. Reads keep their timing.
- A ``CONFIG`` write that meets a stripe's opening beat is refused, as a
  write during a stripe always was.
- After a fabric reset the slave answers a data phase that the reset cut
  with ERROR, and carries out one that the bus took after ``hresetn`` rose.
  The bus rules of the fabric reset below bind the chip.
- The strip's mean ``core_clk`` arrival is 310.9 ps at SS and 208.8 ps at
  FF, and the AHB registers' mean ``hclk`` arrival 87.0 and 51.2 ps, within
  10 ps of release 2.1's (run r30).
- Every spare flop of the top hangs on an ordinary strip leaf of
  ``core_clk``, none on the early taps of the shard inputs' first stage, so
  a metal fix that uses one is clocked as the strip's registers are. The
  hand-off's spare list gives each spare's place.

Release 3.0, 1.2 GHz grade
--------------------------

The 1.2 GHz grade came with release 3.0 (specification, Release 3.0). It is
one layout of each level, built at 1.2 GHz and signed off at both grades, so
the chip can take either grade into the same place.

- ``core_clk`` runs at 832 ps in the 1.2 GHz grade and ``hclk`` is timed at
  1,664 ps, exactly twice, as the testbench clocks it. The fabric clock
  stays 500 MHz in the chip. The bench never runs the real ratio of 2.4
  between the two clocks, which the crossings' one-period bound and the
  reset lengths of the interface note must cover (design review, T6).
- Each SDC takes ``GRADE`` (1200 or 1000). The hand-off SDCs are written at
  the 1.2 GHz grade, and the constraint files give the 1.0 GHz grade with
  ``GRADE=1000``. The timing views hold no period, so one set serves both.
- The partition port budgets are one set of absolute delays for both grades
  and all eight sites, release 2.1's: inputs -20 and 450 ps, outputs -50
  and 420 ps. At 832 ps the partition keeps 352 ps inside for an input and
  382 ps for an output, and release 2.1's top took at most 379.3 ps of the
  input budget (run r25).
- The top's outline, bumps and every pin keep release 2.1's place, layer and
  order. The strip's mean ``core_clk`` arrival must stay within 10 ps of
  release 2.1's 303.3 ps at SS and 203.3 ps at FF, so that a chip balanced
  to release 2.1's insertion delay takes the new grade unchanged. The AHB
  registers' mean ``hclk`` arrival is held within 10 ps of release 2.1's
  94.8 ps at SS and 55.2 ps at FF in the same way.
- Flat timing counts the top's port budgets from the strip's mean, which is
  what the chip is balanced to, and not from the mean over every register,
  the partitions' included (run r26).

Release 2.1
-----------

Release 2.1 is a metal-only ECO on release 2.0's routed top (specification,
Release 2.1). Firmware sees ``ID`` at 0x4745_4303 and ``DROP_INFO.MULTIPLE``
at bit 18 (interface note, Dropped beats). For the integrator:

- The partition is release 2.0's, byte for byte in its DEF, netlist and
  database and in its GDS but for the stream dates (``make
  partition-identity-gec_slice``). Its views, budgets, outline, pins and pin
  order are unchanged, and the top still holds eight copies.
- The top's views come from the ECO'd top. Every cell, its master and its
  place are release 2.0's, so the base layers, the LEF outline and pins, and
  the clock tree are unchanged. Only wires below M6 differ, on the nets that
  the ECO changed and a few neighbours. The netlist, parasitics, timing views
  and the flat timing report are the ECO'd top's.
- Two top chains are one flop longer: chain 37 takes ``MULTIPLE``
  (``spare_006_flop_0``) and chain 33 a copy of ``register_select[0]``
  (``spare_003_flop_0``). Each now has 1,187 flops, and its scan output
  leaves complemented against release 2.0. The chain table of the hand-off
  is the ECO's.
- The hand-off's spare list of the top marks each spare as used or free.
  The ECO used 11 cells of three clusters, listed below, so 18 of the 21
  clusters stay full. The spares left are 28.5 um2, 0.56% of the top's
  standard-cell area, and 618 standard cells around the register block now
  lie more than 40 um from a full cluster, the worst 55.4 um (``make
  spares-gec_top_eco2``). The free cells of the three used clusters stay
  tied and can still serve.

.. list-table:: Spares used by release 2.1
   :header-rows: 1

   * - Cluster
     - Cells used
     - Function
   * - ``spare_006``
     - ``flop_0``, ``inv_0``, ``inv_1``, ``nor_1``, ``and_or_0``,
       ``or_and_0``, ``mux_0``
     - ``MULTIPLE`` and its next state; the term of ``DROP_INFO[18]``
   * - ``spare_003``
     - ``flop_0``, ``inv_0``, ``nand_0``
     - a copy of ``register_select[0]``; (select 6 & VALID) inverted
   * - ``spare_017``
     - ``and_or_0``
     - the term of ``ID[0]``

Release 2.0
-----------

Release 2.0 is a new spin of both levels from the RTL, which now carries
``DROP_INFO`` itself (specification, Release 2.0, run r22). Firmware sees
release 1.3's registers, ``ID`` included. For the integrator:

- The partition keeps release 1.3's outline, pins and pin order, which
  ``make partition-pins-gec_slice`` holds to a list written from release
  1.3's abstract. The port budgets are unchanged. Their derivation takes the
  port registers within 30 ps of the partition's mean (Partition port
  budgets), and release 2.0 puts them within 18.6 ps at SS and 10.5 ps at
  FF (``make port-offsets-gec_slice``), where release 1.3 had 31.7 ps, so
  the derivation's figure now holds and gives no reason to widen a budget.
- The partition's timing views change with its clock. Each SRAM has a fixed
  clock buffer, 23 port-register leaves have a small delay buffer, and the
  mean insertion delay at SS is 175.7 to 183.2 ps over the eight sites in
  flat timing (182.3 to 190.5 ps in release 1.3). The top is balanced
  against the new views.
- The top's views come from ``gec_top`` again, since release 2.0 has no ECO.
  Release 2.1's come from its ECO'd top (Release 2.1).
- Both levels hold spare cells for later metal-only fixes, in clusters of
  one scan flop, eleven gates and a tie cell. Every input is tied low, every
  output open, and the cells are ``dont_touch``. Each spare flop is clocked
  from the nearest ungated leaf of the level's tree, with D, SI and SE tied
  low, and is on no scan chain. The hand-off lists each spare with its place.

.. list-table:: Spare cells of release 2.0 (run r22)
   :header-rows: 1

   * - Kind
     - Cell
     - Partition, each copy
     - Top
   * - Clusters
     -
     - 13
     - 21
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 13
     - 21
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 26
     - 42
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 13
     - 21
   * - Two-input NAND
     - ``NAND2x1_ASAP7_75t_R``
     - 26
     - 42
   * - Two-input NOR
     - ``NOR2x1_ASAP7_75t_R``
     - 26
     - 42
   * - AND-OR
     - ``AO21x1_ASAP7_75t_R``
     - 13
     - 21
   * - OR-AND
     - ``OA21x2_ASAP7_75t_R``
     - 13
     - 21
   * - Exclusive OR
     - ``XOR2x2_ASAP7_75t_R``
     - 13
     - 21
   * - Two-way select
     - ``AO22x1_ASAP7_75t_R``
     - 13
     - 21
   * - Tie low
     - ``TIELOx1_ASAP7_75t_R``
     - 13
     - 21
   * - All, and share of the level's standard-cell area
     -
     - 169, 18.6 um2, 0.70%
     - 273, 30.0 um2, 0.58%
   * - Farthest standard cell from a full cluster
     -
     - 22.6 um (rule 25 um)
     - 37.2 um (rule 40 um)

Release 1.3 is commit 927d704 (run r20), and its views are built from that
commit (release notes).

Release 1.3
-----------

Release 1.3 adds the register ``DROP_INFO`` at offset 0x018 (interface note,
Dropped beats) by a functional ECO on release 1.2's routed top
(specification, ECO 1). For the integrator:

- Firmware tells the two releases apart by ``ID``'s low byte: 0x02 from
  release 1.3 on, 0x01 before. Offset 0x018 got ERROR in release 1.2 and is
  now mapped. Every other offset behaves as before.
- No port, pin, pin order, outline or placed cell of release 1.2 changed, and
  sign-off's frozen check holds the ECO'd top to that. The partition's
  database, GDS and views are byte for byte those of release 1.2's build,
  GDS dates aside (``make partition-release-gec_slice``).
- The top's views in ``build/handoff/gec_top/`` and the flat timing in
  ``build/handoff/flat/`` are now made from the ECO'd top
  (``build/gec_top_eco1``): database, GDS, netlist, parasitics, Liberty
  and constraints. The LEF abstract has the same pins and outline. The
  partition's views in ``build/handoff/gec_slice/`` are unchanged.
- The top's chain 35 now holds 1,213 flops, 32 more than the other
  ``core_clk`` chains of the top (Scan).
- Release 1.2 stays buildable from its commit (release notes).

Sites and budgets
-----------------

Sites
~~~~~

We derive the budgets from two sites. The far row's outer columns were taken
as the longest paths, because their buses climb over a whole near-row
partition and sit at the ends of the top's clock tree. The near row's inner
columns were taken as the shortest, because their pins lie just above the
strip registers, next to the clock root in the middle of the south edge. The
die, strip, partition outline and channels are given in the specification,
Floorplan. The far row starts 99.4 um above the near row.

.. list-table::
   :header-rows: 1

   * - Site
     - Instances
     - Path from strip register to partition pin (run r06, placed)
     - Corner
   * - Far row, outer columns
     - ``u_slice1``, ``u_slice7``
     - Up to 150 um (``cmd_word``), over the near row on M7 with a jog on
       the reserved M6 tracks
     - SS, max RC
   * - Near row, inner columns
     - ``u_slice2``, ``u_slice4``
     - A few um, straight up from the strip
     - FF, min RC

The path lengths were measured on the placed top (``make paths-gec_top``,
run r06), and nothing newer measures them.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each term below is for one strip register and one partition pin. Register
figures are for the kit's scan flop (``SDFHx1``) with a small load, from its
Liberty. The route figures were set from the floorplan estimate.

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
30 ps from the top's mean arrival (sign-off allows registers at ports 5% of
the period on ASAP7, 41.6 ps at 832 ps and 50 ps at 1.0 ns). The top's tree is balanced against the partitions' insertion
delay, and we allow 20 ps between the two means. The budgets count from the
partition's mean clock arrival, as sign-off measures them.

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
     - The same clock edge as in ``func``, so the same hold budget
     - -20 ps in, -50 ps out

The shift minima stay at their ``func`` values because a minimum of 0 ps let
the partition's outputs change 50 ps sooner than the top's side of the path
is built for, and flat timing missed by up to 28.1 ps (run r11).

The partition therefore has 520 ps from an input pin to its register's setup,
and 550 ps from its register's clock to an output pin, after the 30 ps setup
uncertainty. For hold it must keep every input path at FF longer than 28 ps
(the 20 ps of the minimum budget and the 8 ps hold uncertainty) plus its
register's hold, and no output may change until 58 ps after its mean clock
arrival. Its hold repair adds that delay once, and all sites then have margin.

The review of the clock plan of release 1.2 (design review, K1 and K2) found
two terms missing from this derivation. At the leaves' 37.5 ps slew and a
2 fF load the strip register's clock to output at SS is 97 ps rather than
80 ps, and its hold at FF 8 ps rather than 2 ps. The two levels also share
no clock path below the column tap of the top's trunk, so the 5% derates on
that path add about 13 ps to a setup check at SS and 7 ps to a hold check
at FF. Taken at the corners of the skew margin, these would ask for 467 ps
and -53 ps. The route terms above are the floorplan's estimate, and the
routed top takes far less of them (Measured on the routed top), so we keep
the budgets. Flat timing applies the derates, the registers' real slews and
the routed wires to every port in all eight sites, and it is the check that
the budgets hold.

The top must meet the mirror of these figures. From a strip register to a
far outer pin it has 400 ps at SS including the register's clock to output,
and from a far outer pin back to a strip register 320 ps before that
register's setup. The reset counts as a broadcast input. Each slice's
``core_rst_n`` and ``out_ready`` therefore come from registers of their own
beside that slice's broadcast register. The top reads no slice's
``out_valid``, because a model of the slices' output FIFOs in the strip gives
the output buffer its valid.

The budgets stand once, at the head of the budget section of the partition's
constraints, and the partition's sign-off configuration holds them as its
port limits.

Measured on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives what the top takes of each budget, from the partition's mean
clock arrival, in the flat timing of run r19 (``make flat-gec_top``). For
inputs this is the latest or earliest arrival at the partition's first cells,
and for outputs the time that the top needs from the partition's last cell
onwards.

.. list-table:: Top's share of the port budgets, run r19 (ps)
   :header-rows: 1

   * - Bus
     - Latest, far outer, SS
     - Latest, any site, SS
     - Earliest, near inner, FF
     - Earliest, any site and corner
   * - ``in_data``
     - 307.9 (``u_slice7``)
     - 329.7 (``u_slice5``)
     - 28.2 (``u_slice2``)
     - 19.0 (``u_slice0``, FF)
   * - ``cmd_word``
     - 311.0 (``u_slice1``)
     - 360.5 (``u_slice5``)
     - 38.5 (``u_slice2``)
     - 22.8 (``u_slice0``, FF)
   * - ``cmd_valid``
     - 274.0 (``u_slice1``)
     - 354.7 (``u_slice5``)
     - 31.4 (``u_slice2``)
     - 31.4 (``u_slice2``, FF)
   * - ``out_ready``
     - 281.1 (``u_slice1``)
     - 316.7 (``u_slice3``)
     - 28.9 (``u_slice2``)
     - 22.5 (``u_slice6``, FF)
   * - ``core_rst_n``
     - 204.2 (``u_slice1``)
     - 261.5 (``u_slice5``)
     - 31.0 (``u_slice2``)
     - 21.7 (``u_slice6``, FF)
   * - ``out_data``
     - 260.6 (``u_slice7``)
     - 285.3 (``u_slice3``)
     - -13.3 (``u_slice4``)
     - -20.7 (``u_slice4``, SS)

Every timed partition port path of each run meets its budget in all eight
sites. The worst margins are 89.5 ps against the maximum (``u_slice5``
``cmd_word[19]`` at SS) and 29.3 ps against the minimum (``u_slice4``
``out_data[60]`` at SS). The worst minimum margin at FF is 36.7 ps
(``u_slice4`` ``out_data[60]``). The flat slack over both levels is +94.1 ps
setup at SS and +7.0 ps hold at FF in ``func``, and +701.7 ps and +863.7 ps
setup at SS and FF in ``shift`` (run r19). Release 2.0's flat timing meets
every budget in all eight sites as well, with +62.8 ps setup at SS and
+5.6 ps hold at FF in ``func``, and +661.5 ps and +845.6 ps setup in
``shift`` (run r22). Its tables stand in ``build/handoff/flat/``, and the
table above keeps release 1.2's figures.

The top's back end times the partition at SS by a copy of its view in which
every output leaves its pin as late as its budget allows
(``scripts/budget_view.py``), from placement on, so that the top never takes
more of an output budget than it is given. In release 1.1 only the ECO read
it, and in the first attempt of run r16, without it, one output of
``u_slice5`` took 5 ps more than its budget. The copy takes the late derate
on top of the budget, so the top repairs an output whose margin in flat
timing falls below about 50 ps.

Note that the routed top is tighter in other sites than the two that the
budgets were derived from. The far row's inner columns (``u_slice3``,
``u_slice5``) take the most of the maximum budget on all six buses,
and the output minima come closest at SS in the near row. The budgets still
hold with margin, so we keep them.

In ``func`` 80 pins are left untimed as the constraints intend
(``out_valid``, ``scan_en``, ``scan_in``, ``scan_out``), and in ``shift``
16 pins (``out_valid``, ``scan_en``).

Pin order
---------

All 318 pins of the partition, clock included, lie on the south edge on M5 in
data flow order, with bit 0 of each bus at its west end. They stand five M5
tracks apart (0.24 um) and are centred on the 104.76 um edge. The table is
taken from the placed pin list and agrees with the final DEF (run r13).

.. list-table:: Partition pins along the south edge, west to east (run r13)
   :header-rows: 1

   * - Pins
     - Count
     - x range (um)
     - Layer
     - Pitch (um)
   * - ``out_data[0:63]``
     - 64
     - 14.364 to 29.484
     - M5
     - 0.24
   * - ``in_data[0:63]``
     - 64
     - 29.724 to 44.844
     - M5
     - 0.24
   * - ``cmd_word[0:47]``
     - 48
     - 45.084 to 56.364
     - M5
     - 0.24
   * - ``cmd_valid``
     - 1
     - 56.604
     - M5
     -
   * - ``out_valid``
     - 1
     - 56.844
     - M5
     -
   * - ``out_ready``
     - 1
     - 57.084
     - M5
     -
   * - ``core_rst_n``
     - 1
     - 57.324
     - M5
     -
   * - ``core_clk``
     - 1
     - 57.564
     - M5
     -
   * - ``scan_en``
     - 1
     - 57.804
     - M5
     -
   * - ``scan_in[0:3]``
     - 4
     - 58.044 to 58.764
     - M5
     - 0.24
   * - ``scan_out[0:3]``
     - 4
     - 59.004 to 59.724
     - M5
     - 0.24
   * - ``in_data[64:127]``
     - 64
     - 59.964 to 75.084
     - M5
     - 0.24
   * - ``out_data[64:127]``
     - 64
     - 75.324 to 90.444
     - M5
     - 0.24

The x values are pin centres from the partition's west edge, and each pin
is 0.024 um wide and 0.084 um deep at the die boundary. The supply pins are
the M6 straps.

Clocks
------

``core_clk`` (1.0 GHz) reaches every partition and the strip's registers.
``hclk`` (500 MHz) clocks only the AHB-Lite slave, the request side of the
register bridge and the ``hclk`` scan chain, all in the strip, and never
reaches a partition. The two clocks are asynchronous.

Both levels have a planned trunk, and the tree builder makes only the
leaves (specification, Clocking). At the top a root at the ``core_clk`` pin
feeds an H-tree of two branches and four column taps along the strip. Each
column tap drives its far partition's pin directly and its near
partition's pin through a driver, and the strip through a delay line of four
buffers and a strip tap. From release 2.0 the line goes on for two more
buffers, and early taps after its fifth and sixth buffers clock the shard
inputs' first stage. The delay line matches the strip's path to a
partition's pin arrival plus its insertion delay. The tree builder takes a
partition's insertion delay from the clock tree paths of its timing view,
which give the earliest and the latest register, so the top's back end reads
copies of the views whose clock tree paths both give the mean insertion
delay of the partition's registers at the pin's clock slew. The table of
that mean is written with the partition's views
(``build/gec_top/views/routed/gec_slice_insertion.tsv``) and runs from
175.6 ps at 10 ps slew to 196.4 ps at 160 ps at SS, and from 108.4 ps to
120.8 ps at FF (run r22, against 182.3 to 203.6 ps and 110.5 to 123.3 ps in
release 1.2). The top's ECO estimates each partition's mean again as the
pin's arrival plus the insertion delay at the pin's slew. A partition more
than half a buffer's delay ahead of the strip at SS gets a delay buffer
(``BUFx12``, about 33 ps on the long wire) beside its pin's driver, in up to
three rounds. A partition behind the strip is left as it is. In run r22 the
partitions were 13.0 to 16.1 ps behind the strip at SS by the ECO's
estimate, and the ECO added no such buffer.

The flat timing measures the result. Pin arrival is taken midway between the
early and late arrival at the partition's clock root buffer, the first cell
behind the pin. The partition mean is the same midpoint averaged over the
partition's registers, as sign-off measures it, and the strip's mean is
303.3 ps at SS and 203.3 ps at FF (315.5 ps and 208.8 ps in release 1.2).
From release 2.0 the strip's mean includes the shard inputs' first stage,
which hangs on early taps after six and five delay stages (specification,
Release 2.0), 24.3 ps and 38.9 ps before the mean at SS.
``make clock-figures-gec_top`` holds these figures to the specification's
bounds (Release 1.2).

.. list-table:: Clock arrival at each partition, flat timing of run r22 (ps)
   :header-rows: 1

   * - Partition
     - Pin, SS
     - Pin, FF
     - Mean, SS
     - Mean, FF
     - Offset, SS
     - Offset, FF
   * - ``u_slice0``
     - 142.5
     - 101.4
     - 318.3
     - 209.3
     - +15.0
     - +6.0
   * - ``u_slice1``
     - 135.6
     - 100.7
     - 318.8
     - 213.6
     - +15.5
     - +10.3
   * - ``u_slice2``
     - 143.6
     - 102.4
     - 319.3
     - 210.3
     - +16.0
     - +7.0
   * - ``u_slice3``
     - 135.8
     - 100.8
     - 318.6
     - 213.4
     - +15.3
     - +10.1
   * - ``u_slice4``
     - 142.0
     - 101.2
     - 317.7
     - 209.0
     - +14.4
     - +5.7
   * - ``u_slice5``
     - 134.5
     - 99.9
     - 317.7
     - 212.8
     - +14.4
     - +9.5
   * - ``u_slice6``
     - 140.5
     - 99.9
     - 316.2
     - 207.7
     - +12.9
     - +4.4
   * - ``u_slice7``
     - 133.5
     - 99.0
     - 316.6
     - 211.9
     - +13.3
     - +8.6

Every partition lies within 13.0 ps of the strip at both corners, against
the 20 ps that the budgets allow between the two means (Budgets). Every
partition is behind the strip, by 10.6 to 13.0 ps at SS and 3.8 to 9.9 ps
at FF, because the partition's LVT leaves slow more towards SS than the
strip's SLVT ones. The near
pins come a few ps after the far ones at SS, because their driver slows
with the corner and the far pins' wire does not, and the east columns a few
ps after the west ones, because the clock pin sits 4.3 um west of the
columns' centre.

Both levels have one constraint file each, and ``SDC_MODE`` selects its use.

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
hold repair sees the shift paths. Its scan ports keep the 5 ns budget, with a
setup check over one 10 ns shift period and the hold check at the launch
edge. Derates are 5% early and late on every cell and net.

Crossings
---------

Every path between the two clocks is bounded by one core period with
``set_max_delay -ignore_clock_latency`` and has no hold check. The bound keeps
each held bus ahead of the synchronized signal that selects it, which comes
at least two cycles of the receiving clock later. All crossings lie in the
strip.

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

``core_rst_n`` and ``hresetn`` are asynchronous pins of the top, bounded to
one core period from the pin to the first synchronizer stage. Each domain has
its own two-stage synchronizer, and every register behind it is reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. Each
partition's ``core_rst_n`` is a registered copy of the top's synchronized core
reset, one cycle later, so at the partition it is an ordinary input with the
broadcast budget. The partition has no reset synchronizer of its own.

The minimum low times cover both synchronizers and the handshake between the
domains. They are given in the interface note, Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 8 ``hclk`` cycles, whichever is longer
   * - ``hresetn``
     - 16 ``hclk`` cycles and 8 ``core_clk`` cycles, whichever is longer

At power-up the integrator must apply both resets, and ``hresetn`` must have
been low for at least three ``hclk`` cycles when ``core_rst_n`` rises. Until the fabric reset has acted once, the
slave's state and the bus inputs are undefined, and a request that the bridge
raises from them can reach the tables once the core has left reset. The
four-state reset check of run r12 found that applying ``hresetn`` 14 ns or
more after the core has left reset leaves ``CONFIG`` unknown. Our checks run only the two orders that the rule allows, and no check of ours
holds the integrator to it.

The fabric reset also binds the bus around the slave (interface note, Clocks
and resets):

- ``hresetn`` must reach the AHB masters no sooner than this block, so that a
  write whose data phase the reset cuts is never carried out with the data of
  a master already in reset.
- The slave holds ``ahb_hreadyout`` low in reset, also for an IDLE data phase.
  A master outside the fabric reset must not select the slave while
  ``hresetn`` is low, or the bus waits until the slave leaves reset.
- After a fabric reset an ERROR answers a data phase that the reset cut, and
  a write so answered may or may not have been carried out. Only OKAY means
  done. With both resets applied together the slave forgets its data phase,
  so a master outside both resets must not hold an access open across them.

Scan
----

Both levels are full scan, and chains never mix clocks. None ends on a
synchronizer's first stage. The chains are stitched in layout at each level,
so the RTL ties the scan outputs low. The top brings each
partition's four chains out on separate scan ports, so no partition chain is
joined to one of the top's.

.. list-table:: Scan chains, placed chain reports of run r22
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain, min and max
     - Clock
     - ``scan_in`` and ``scan_out`` bits
   * - ``gec_slice``
     - 4
     - 824, 824
     - ``core_clk``
     - ``[3:0]``
   * - ``gec_top``, partitions
     - 32
     - 824, 824
     - ``core_clk``
     - ``[4k+3:4k]`` for ``u_slice(k)``
   * - ``gec_top``, own
     - 7
     - 1,185, 1,186
     - ``core_clk``
     - ``[38:32]``
   * - ``gec_top``, own
     - 1
     - 101, 101
     - ``hclk``
     - ``[39]``

Shift runs at 100 MHz on both clocks (the ``shift`` mode). The scan flops
are used from QN only, so each flop feeds the next one's scan input inverted.
A chain of even length returns its data true, and one of odd length returns
it inverted. The scan shift check (``make scan-gec_slice``,
``make scan-gec_top``) shifts random data through every chain of the routed
netlists and passes on all 4 partition chains and all 40 top chains (run
r22). The spare flops are on no chain (Release 2.0), and the chain check
leaves them out by name.

``scan_en`` goes to every scan flop and to the test enable of every clock gate
at both levels. It has no flop of its own, and the top buffers it to all eight
partitions and to the strip's registers.

In the partition's ``func`` mode the scan ports keep the 500 ps budget, which
the partition meets easily. At the top, ``func`` cuts the scan ports' paths
instead. With ``scan_en`` at 0 a scan input reaches only deselected scan
inputs of flops, and ``scan_out`` carries no functional data, while the far
partitions lie too far from the middle of the south edge for a 1 ns budget.
The equivalence checks hold ``scan_en`` at 0 and show that no functional
register depends on a scan input. The ``shift`` mode times all of these
paths at 10 ns.

Power grid and bumps
--------------------

The bumps and the top's supply feeds follow the specification, Floorplan,
Bump plan, and ``make bump-list-gec_top`` writes the bump list. The static IR
drop is shared as 1.0% of the supply inside the partition and 2.0% in the
top's grid. The partition's drop is 0.99%, fed over its M6 supply straps,
and lies at the clock buffer of ``u_bank3.u_sram_high`` beside its north
edge (run r19). The top's figure assumes that the package builds the bump
plan, with each bump joining its strap over 16 um, and on that model the
top's drop is 1.86% (run r19). With one point feed at each bump centre the same
grid drops 2.46%, over the top's share (run r13), so a package that departs
from the plan must be checked again.

Power
-----

Power is taken at TT in ``func`` over the testbench's workload, and sign-off
counts each partition at the top with the power of its own run.

.. list-table:: Power at the workload, run r22
   :header-rows: 1

   * - Level
     - Power
   * - ``gec_slice``
     - 25.21 mW, of which 16.16 mW is the eight SRAMs and 1.45 mW the clock
       tree
   * - ``gec_top``
     - 217.23 mW, of which 15.53 mW is its own logic and the rest eight
       partitions

``make power-sum-gec_top`` fails the top if its total falls below its own
logic plus eight times the partition's signed-off power. The activity comes
from a run without cell delays, so glitch power is left out.

SRAM views
----------

The SRAM ``fakeregfile_128x64`` has a typical Liberty view only, and several
figures rest on it:

- Its timing arcs are used at every corner with a 10% derate.
- Its power counts as the specification's 2 mW for each SRAM. Sign-off adds
  the 2 mW on top of the Liberty power, and the kit's view states 1.345 pJ on
  each edge of its two clocks, about 5.4 mW at 1 GHz. The TT power run
  therefore reads a copy of the view without internal or leakage power,
  written into the build folder at build time, with the timing arcs of the
  kit's view.
- The IR drop of both levels rests on that power.

The timing through the SRAMs, the power of both levels and both IR drops are
therefore estimates.

What was not checked
--------------------

- The scan shift and four-state reset checks simulate without delays, on the
  kit's RVT cell models renamed at run time for the LVT and SLVT cells, which
  have no models of their own. They show no shift hold problem, and the
  ``shift`` mode of sign-off times those paths instead.
- ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device. The SRAM has no layout and is taken as
  its LEF pins, and at the top each partition is traced to its pins only.
- The DRC deck runs on a subset of windows, 36 of the partition's 99 and 212
  of the top's 1,058 (run r16). Markers in rules that stock blocks break too
  (12 rules at the partition, 15 at the top) are not judged.
- The kit has no antenna rules, so antenna is not checked.
- Two mutants of the top survive (run r10, still in r16). One removes a
  reset from a register whose input is already reset, and the other holds
  open a clock gate on a register that is only read after an update. We take
  both as equivalent at the ports within the specified reset lengths, by
  argument, not by proof.
- The equivalence checks hold ``scan_en`` at 0 and leave ``scan_out`` out.
- One set of RC rules serves SS and FF, so the wires' parasitics are the
  same at both corners.
- No check holds the integrator to the power-up order of the resets.
