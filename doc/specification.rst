Golconda-EC specification
=========================

Golconda-EC is the Pyramid-code erasure encode and repair engine of the
object-storage accelerator. It is built on ASAP7 at 1.0 GHz as one top level,
``gec_top``, and eight copies of one hardened partition, ``gec_slice``
(``u_slice0`` to ``u_slice7``), with 64 SRAMs in all. What is seen at the ports
and registers is given in the interface note. This note gives the structure,
the pipeline, the clocking and the floorplan that implement it.

Data layout
-----------

- A beat is 1024 bits, one 128-byte column of one shard. Slice k carries bytes
  16k to 16k + 15 of every beat.
- A slot holds four columns, so a shard chunk is 512 bytes. There are eight
  slots.
- Accumulator row = {slot[2:0], group[1:0], column[1:0]}, 128 rows. Parity row
  p has its own bank of two 128x64 1R1W SRAMs (low and high 64 bits) in every
  slice, so a row holds one group's 128-bit partial of one column.
- REPAIR beats of every group accumulate in the group 0 row of their slot and
  column, with repair output k in bank k.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``gec_top``
   * - Partition
     - ``gec_slice``, instances ``u_slice0`` to ``u_slice7``
   * - Core clock and reset
     - ``core_clk`` 1.0 GHz, ``core_rst_n``
   * - Fabric clock and reset
     - ``hclk`` 500 MHz or any lower frequency, asynchronous to the core,
       ``hresetn``
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clocks at 100 MHz)
   * - SRAM
     - ``fakeregfile_128x64`` behind the wrapper ``gec_sram_128x64``
   * - Sizing parameter
     - ``MAC_COLUMNS``, 3 or 4, set by the define ``GEC_MAC_COLUMNS``

Corners are SS (0.63 V, 100 C), TT and FF. Setup is met at SS with 5% OCV, and
hold at SS and FF. The SRAM has only a typical Liberty view, so every SRAM arc
carries a 10% derate, and figures that rest on it are estimates.

``MAC_COLUMNS`` is a define rather than a top-level parameter, because the
partition is instantiated without parameter overrides and both levels must
agree on it.

Pipeline
--------

Edges are counted from the ``core_clk`` edge that accepts a beat on
``s_axis``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - 0
     - top
     - Input buffer takes the beat.
   * - 1
     - top
     - Front end decodes it, looks up the coefficients and loads the
       broadcast register (command word and 128 data bits for each slice).
   * - 2
     - slice
     - Input port registers (stage 1).
   * - 3
     - slice
     - SRAM read sampled at the stage 1 row. MAC products, row-compare hit
       flags and command fields registered (stage 2).
   * - 4
     - slice
     - Accumulator word of each bank registered (stage 3). A fold step pushes
       its beat into the output FIFO and updates the fold registers.
   * - 5
     - slice
     - SRAM write of the stage 3 word. Output port register loaded from the
       FIFO head.
   * - 6
     - top
     - Output buffer takes the beat, and ``m_axis_tvalid`` rises.

A close therefore reaches ``m_axis`` after six cycles, against the bound of 11.
It comes one cycle later behind a split beat (``MAC_COLUMNS`` = 3 and P = 4),
and up to ``MAC_COLUMNS`` + 1 cycles later behind a REPAIR beat that waits
for the repair outputs after a mask write, which is 11 cycles with four
columns.

Same-row forwarding
~~~~~~~~~~~~~~~~~~~

A beat's SRAM read is sampled at its edge 3, and its sum is written at its
edge 5. A later beat to the same row issued one cycle after reads before the
earlier write and must take the earlier sum from stage 3. One issued two cycles
after reads on the very edge of the earlier write, where the SRAM model returns
X, and takes the sum from a copy of stage 3 kept for one more cycle (stage 4).
From three cycles on, the SRAM holds the sum.

The row compare for a beat in stage 1 is made against the rows in stages 2 and
3, for each bank that the older beat writes, and registered into stage 2 with a
copy of each hit flag for each bank. Between edges 3 and 4 each bank then
selects its base word, in this order of priority: zero (row fresh), the stage
3 word (hit one ahead), the stage 4 word (hit two ahead), the SRAM read data.
Fresh comes first because an older beat that still writes the row belongs to
the previous stripe. The hit flags are registered as one-hot selects, so the
base is one AND-OR level. The base is XORed with the product and registered as the new stage 3
word. The loop that must close in one cycle is therefore only flop, mux, XOR,
flop.

Fold steps read through the same selection, so a close needs no drain.

MAC array
~~~~~~~~~

16 byte lanes by ``MAC_COLUMNS`` columns of GF(2^8) variable multipliers.
Column p serves bank p. With three columns, a code with four parity rows takes
two cycles a beat. In the second cycle the command has only bank_en[3] set, and
column 0 takes coefficient byte 3 and feeds bank 3.

Close fold and output stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three 128-bit fold registers hold banks 1 to 3 while a column is folded, and an
8-entry output FIFO of 128 bits feeds the output port register. For a parity
close the front end issues, for each column, four read steps (groups 0 to 3,
the first with ``first`` set) and then P - 1 steps that emit fold registers 1 to
P - 1. For a repair close it issues, for each column, one read step of the group
0 row and then n - 1 steps that emit fold registers 1 to n - 1. Every step emits
one beat, so a close runs at one beat per cycle.

Credits
~~~~~~~

The slices run in lockstep, so the front end keeps one exact count of the
places free in every slice's output FIFO and output register, nine in all. A
fold step takes a credit when it is issued. A credit returns when a beat moves
from the slices' output registers into the top's output buffer. The top does
not read the slices' ``out_valid`` for this. A small model in the strip
(``gec_out_model``) follows each fold step through the slice pipeline and
applies the slices' own pop rule, so its valid equals every slice's
``out_valid``, and an assertion checks that it does. The output buffer's take
then starts at registers in the strip rather than at a partition pin. A credit is
held for six cycles at full rate, so nine keep one beat per cycle with a
margin of three. Each pipeline station added later on the command or return
path adds one cycle to this loop and needs one more FIFO entry, and one on the
return path also needs one more output buffer entry.

Output tags
~~~~~~~~~~~

The front end pushes each fold step's TUSER tag and last flag into a tag FIFO
of nine entries when it issues the step. The output buffer pops one with each
beat that it takes from the slices, so tag and data stay aligned.

Top level
---------

- AHB-Lite slave and the request side of the register bridge on ``hclk``.
  The request carries a held address, write data, byte mask and write flag,
  and the core side answers with an acknowledge and held read data, in a
  four-phase handshake. The held bus is loaded in the first data-phase cycle
  while the request is low, and is kept out of ``hresetn``. A write's request
  rises two edges later, once the synchronized fabric reset covers the edge
  that took its data. The slave follows the bus through its own reset and
  answers a data phase that the reset cut with ERROR.
- A core-in-reset flag, ``core_rst_n`` through a two-stage synchronizer on
  ``hclk``. An access that starts while it is set, or is pending when it rises,
  gets ERROR and its request is withdrawn. The core side takes a request only
  once it has seen the request low since its own reset.
- Registers and coefficient tables in flops on ``core_clk``, about 250 bytes.
- Command front end: slot states, one fresh bit per row, the repair state, the
  close sequencer, the credit count and the tag FIFO.
- Input buffer of two entries with registered ready. The ready register falls
  on the edge that accepts a CLOSE (decoded from ``s_axis_tuser``) and stays
  low until that close's last fold step has issued.
- Broadcast register with the command word and the data, one copy for each
  slice, placed under its column. Each copy also holds that slice's own
  registered ``out_ready`` and reset, so that no single register drives all
  eight partitions. A slice therefore enters and leaves reset one cycle after
  the top.
- Output buffer of two entries with registered ready. Its ready goes to all
  eight slices as ``out_ready``.
- A reset synchronizer for each domain.

Test and scan
-------------

Full scan with synchronous resets, since no ASAP7 scan flop has an
asynchronous reset. Clock gates are ICG cells behind the wrapper
``gec_clock_gate``, with their test enable on ``scan_en``. Synchronizers are
behind the wrapper ``gec_sync``. Chains never mix clocks, and none ends on a
synchronizer's first stage. Within a chain the flops under one clock gate
follow each other, so that a shift hop joins two branches of the tree only
where one gate's run ends.

The sign-off mode ``shift`` holds ``scan_en`` at 1 by case analysis, and
``func`` holds it at 0. The flow's own constraints leave ``scan_en`` free with
its 5 ns budget, so that hold repair sees the shift paths, including those of
gated registers.

Planned size
------------

We count standard cells at synthesis and as placed. SRAMs and partitions are
macros and are counted apart. The synthesized netlists hold 13,942 cells in
the partition and 23,136 in the top's own logic, with ``MAC_COLUMNS`` at its
maximum of 4. The flat netlist names only its registers after the RTL, so
the split by unit comes from a second synthesis run with the same settings
that keeps every module's border (``make size-gec_slice``,
``make size-gec_top``). Logic is then not shared or inverted across a border,
so that run comes out 8.5% larger for the partition and 10.0% larger for the
top, most of it in inverters (run r16).

The scan flops have only an inverted output and registers keep their
polarity, so synthesis adds an inverter wherever a register's true value is
read. These inverters are counted as a unit of their own, and so are the
clock gates and synchronizers.

.. list-table:: Partition ``gec_slice`` at synthesis, by unit (``make size-gec_slice``)
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - MAC array
     - 7,013
     - 46.3%
   * - Accumulator banks
     - 2,048
     - 13.5%
   * - Output FIFO
     - 1,846
     - 12.2%
   * - Fold
     - 1,544
     - 10.2%
   * - Inverters behind QN-only flops
     - 1,359
     - 9.0%
   * - Forwarding
     - 1,069
     - 7.1%
   * - Input registers and control
     - 225
     - 1.5%
   * - Clock gates
     - 23
     - 0.2%
   * - Scan
     - 4
     - 0.0%
   * - Tie cell
     - 1
     - 0.0%
   * - Total, hierarchy kept
     - 15,132
     - 100%

Forwarding is the take flags and stage 4 copies of every bank, the row
compare and the base select. The accumulator banks hold the stage 3 words,
their XOR with the product and the inverters on the SRAM read data. Scan at
synthesis is only the four ties on ``scan_out``, because the scan flops and
chains are put in during layout.

.. list-table:: Top ``gec_top`` at synthesis, by unit, partitions aside (``make size-gec_top``)
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - Inverters behind QN-only flops
     - 8,295
     - 32.6%
   * - Input skid
     - 5,425
     - 21.3%
   * - Tables (coefficient registers)
     - 3,557
     - 14.0%
   * - Output skid
     - 3,132
     - 12.3%
   * - Front end, with the repair plan
     - 2,456
     - 9.7%
   * - Broadcast copies (eight)
     - 1,448
     - 5.7%
   * - AHB bridge and register core
     - 398
     - 1.6%
   * - Tag FIFO
     - 386
     - 1.5%
   * - Clock gates
     - 282
     - 1.1%
   * - Output model
     - 30
     - 0.1%
   * - Tie cells and glue
     - 30
     - 0.1%
   * - Synchronizers
     - 10
     - 0.0%
   * - Total, hierarchy kept
     - 25,449
     - 100%

The placed classes match each cell of the final DEF by name against the
synthesized netlist. The placed total is the count that sign-off reports,
every standard cell but fillers, decaps and taps.

.. list-table:: Cells as placed, by class, releases 1.1 (run r16) and 1.2 (run r19)
   :header-rows: 1

   * - Class
     - ``gec_slice`` 1.1
     - ``gec_slice`` 1.2
     - ``gec_top`` 1.1
     - ``gec_top`` 1.2
   * - Logic from synthesis, master unchanged
     - 10,056
     - 10,037
     - 13,446
     - 13,200
   * - Scan-swapped flops
     - 3,296
     - 3,296
     - 8,369
     - 8,369
   * - Synthesized cells resized by timing repair
     - 517
     - 533
     - 1,174
     - 1,390
   * - Timing-repair buffers (``rebuffer``, ``split``, ``input``,
       ``output``, ``load_slew`` and similar)
     - 1,396
     - 1,391
     - 5,949
     - 5,429
   * - Logic remapped by timing repair (``remap``)
     - 22
     - 28
     - 77
     - 86
   * - Hold buffers (``hold``)
     - 664
     - 577
     - 3,114
     - 2,068
   * - Clock-tree buffers (``clock_trunk``, ``clkbuf``,
       ``clock_balance``, SRAM clock buffers)
     - 268
     - 247
     - 748
     - 837
   * - Tie cells, split per load
     - 512
     - 512
     - 24
     - 24
   * - Placed total
     - 16,731
     - 16,621
     - 32,901
     - 31,403
   * - Taps and end caps, not counted
     - 1,544
     - 1,544
     - 1,349
     - 1,349
   * - Fillers and decaps, not counted
     - 23,467
     - 23,531
     - 60,998
     - 61,246
   * - SRAMs or partitions, not counted
     - 8
     - 8
     - 8
     - 8

.. list-table:: Both levels against the requirements' estimates (run r19)
   :header-rows: 1

   * - Count
     - Estimate
     - Synthesis
     - Placed
   * - Partition
     - 26,000
     - 13,942
     - 16,621
   * - Top, its own cells
     - 14,000
     - 23,136
     - 31,403
   * - Unique, partition plus top
     - 40,000
     - 37,078
     - 48,024
   * - Both levels, 8 x partition plus top
     - 222,000
     - 134,672
     - 164,371

As placed, both levels hold 164,371 cells, 74.0% of the estimate of
222,000. The partition is about two thirds of its estimate, because the MAC
array forms each column's coefficient powers once for all 16 lanes. The top
is 1.7 times its estimate at synthesis and 2.2 times as placed. The
inverters behind the QN-only flops differ most from the plan (6,077 in the
flat netlist), followed by the input skid and the 2,068 hold buffers that
layout adds, most of them on its shard inputs. Release 1.0 placed 18,087
and 40,650 cells (run r14).

Release 1.1
~~~~~~~~~~~

Release 1.1 took out the hold and repair buffers that served only a margin
(run r15) and holds each level to these bounds. Sign-off measures the cell
area and the power, and its configuration holds them as goals. It does not
count hold buffers, so ``make hold-buffers-gec_slice`` and
``make hold-buffers-gec_top`` class the final DEF and fail above the bound.

.. list-table:: Release 1.1 bounds
   :header-rows: 1

   * - Figure
     - ``gec_slice``
     - ``gec_top``
   * - Hold buffers placed (class ``hold``)
     - at most 700
     - at most 3,000
   * - Cell area (``cell_area_um2``)
     - at most 2,700 um2
     - at most 5,400 um2
   * - Power at the workload (``power_mw``)
     - at most 25.23 mW
     - at most 218.54 mW

Every target of release 1.0 still holds. The top's hold-buffer bound was not
met in release 1.1 (3,114 in run r16) and is met in release 1.2 (2,068 in
run r19). Most of the top's hold buffers lie on the shard inputs, whose hold
counts from the strip's mean clock arrival with the late and early derates
over the whole tree. Release 1.2 meets both power bounds, with 25.15 mW in
the partition and 216.00 mW at the top (run r19).

Release 1.2
~~~~~~~~~~~

Release 1.2 replaces the tree builder's trees by the planned structure of
Clocking, below, and holds it to these bounds. Sign-off times each level
alone, so ``make clock-figures-gec_top`` reads them from the flat timing and
fails beyond a bound. Every bound of releases 1.0 and 1.1 still holds.

.. list-table:: Release 1.2 bounds
   :header-rows: 1

   * - Figure
     - Bound
   * - Each partition's mean insertion delay from its clock pin at SS, at the
       pin slew of the routed top
     - at most 220 ps
   * - Strip registers' mean clock arrival at SS
     - at most 400 ps
   * - Each partition's mean clock arrival less the strip's, at SS and at FF,
       in all eight sites
     - within +/-20 ps
   * - Hold buffers placed, top and partition
     - at most 3,000 and 700 (release 1.1)
   * - Cell area and power at each level
     - the goals of release 1.1

Release 1.3
~~~~~~~~~~~

Release 1.3 adds ``DROP_INFO`` as a functional ECO on release 1.2's routed
top (ECO 1, below). The partition is unchanged, and every bound of releases
1.0 to 1.2 holds on the ECO'd top and flat, beside the ECO's own targets. The
ECO adds about 180 cells of some 0.1 um2 each, so the top's figures move
little against their margins.

.. list-table:: Release 1.3 bounds on the ECO'd top, against release 1.2 (run r19)
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.2
     - Release 1.3 (run r20)
   * - Cell area
     - at most 5,400 um2
     - 5,194.3 um2
     - 5,214.3 um2
   * - Power at the workload
     - at most 218.54 mW
     - 216.00 mW
     - 216.04 mW
   * - Hold buffers placed
     - at most 3,000
     - 2,068
     - 2,072
   * - Strip registers' mean clock arrival at SS
     - at most 400 ps
     - 315.5 ps
     - 316.2 ps
   * - Partition clock offsets at SS and FF
     - within +/-20 ps
     - +3.8 to +13.0 ps
     - +3.8 to +12.5 ps
   * - SLVT share of the top's cells, by our own count
     - at most 35%
     - 2.83% (889 of the 31,403 cells of the final DEF)
     - 2.85% (899 of 31,537)
   * - ``cells_added``, ``cells_removed``, ``nets_rerouted``
     - 366, 100 and 986 (ECO 1, Targets)
     - none
     - 192, 58 and 856

Floorplan
---------

The outline follows from the partition's size. At the first synthesis a slice
has 13,950 cells and 4,388 um2 of cells and SRAMs (2,202 um2 of it the eight
SRAMs), and with taps this gives 4,716 um2 to place. At the specification's
53% starting utilization the core needs about 8,900 um2.

- Partition: 104.76 x 89.1 um, core 102.6 x 86.94 um (1,900 sites by 322 rows),
  52.9% at the start. The outline is 15.7 um wider than tall so that the top
  comes out at 2:1 (below).
- The eight SRAMs (8.36 x 33.6 um each) sit in the northern three quarters as
  two tiers of two bank pairs, flush with the north edge. In each pair the low
  half is mirrored (FN) and the high half is not (N), so both pin edges face
  one shared channel of 34.6 um that holds that bank's accumulate and fold
  logic. Banks 0 and 1 take the lower tier, next to the MAC array.
- The southern 19.7 um hold the MAC array, the input registers and the output
  FIFO, by the south pins.
- All 318 signal pins and the clock pin lie on the south edge on M5, in data
  flow order: ``out_data[63:0]``, ``in_data[63:0]``, the command word, control,
  clock, reset and scan, ``in_data[127:64]``, ``out_data[127:64]``.
- The partition routes on M2 to M6. Bands of 3.6 um in every 10.8 um of M6,
  34% of its tracks, are kept free of the partition's wiring for the top.
  Power is M1 and M2 rails with M5 and M6 straps, and the M6 straps are the
  supply pins.

The top is a 2:1 rectangle with its long edge south.

- Die 459 x 229.5 um. Four columns of partitions, each 104.76 um wide, with
  10.15 um channels, span 449.5 um, and two rows of 89.1 um with a 10.26 um
  channel over the strip of about 33 um make the height.
- Column c (west to east) holds ``u_slice(2c)`` in the near row and
  ``u_slice(2c+1)`` in the far row, every partition in the same orientation.
- The strip holds the input and output buffers and the broadcast registers,
  bit-sliced under the columns that they serve, and the front end, tables and
  AHB bridge in the middle.
- All 2,295 signal pins lie on the south edge on M5. The stream pins of bytes
  32c to 32c + 31 lie under column c, each input byte beside its output byte.
  AHB, clocks, resets and scan take about 47 um in the middle.
- The top routes signals up to M7, so the far row's buses cross the near row
  on M7 and jog on the free M6 bands. M8 and M9 carry the top's power mesh,
  and M7 straps land on the partitions' M6 straps.

Die outline
~~~~~~~~~~~

The die outline follows from the 53% starting utilization of the partition
and from the top's floorplan.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Partition area to place
     - 4,388 um2 of cells and SRAMs at the first synthesis, plus taps
     - 4,716 um2
   * - Partition core at 53%
     - 4,716 / 0.53 = 8,898 um2, taken as 1,900 sites by 322 rows
     - 102.6 x 86.94 um (8,920 um2, 52.9%)
   * - Partition outline
     - core plus 1.08 um on every side
     - 104.76 x 89.1 um
   * - Die width
     - 4 x 104.76 + 3 x 10.15 (channels) + 2 x 4.75 (west and east edges)
     - 459.0 um
   * - Die height
     - 459.0 / 2, for the 2:1 outline
     - 229.5 um
   * - Strip
     - the top's own logic and pins under the near row
     - 35.1 um
   * - Rows
     - 35.1 + 2 x 89.1 + 10.26 (channel between the rows) = 223.56, leaving
       5.94 um at the north edge
     - 223.56 um

The placed partition confirms the figure it was sized by. After placement
and repair it holds 4,855 um2 (54% of the core), and after the clock tree,
hold repair and routing 2,781 um2 of cells and 2,247 um2 of SRAMs, for which
sign-off reports 56.9% (run r09). The top's own logic, 5,943 um2 in 39,115 cells (run r11),
takes 37% of the strip's 16,111 um2, so the outline is set by the partitions
and the 2:1 shape, not by the top's logic. The die is 459 x 229.5 um
(105,340 um2).


Bump plan
~~~~~~~~~

The top takes both supplies from bumps on its M9 straps, which are the top's
supply pins. Each rail has 23 straps of 2.0 um on a 20 um pitch over the
whole core height, and the rails alternate every 10 um, with the first VSS
strap at x = 5.08 um. A bump sits on every other strap of its own rail. The
top's drop figures are computed for this plan, so it is a requirement on the
package. ``make bump-list-gec_top`` writes the bump list from the same table
that sign-off's feed points come from.

.. list-table:: Bump plan of the top (origin at the die's south-west corner)
   :header-rows: 1

   * - Item
     - Requirement
   * - Bumps
     - 144 on M9, 72 on VDD and 72 on VSS, none for signals
   * - Pitch of each rail
     - 40 um in x and in y, 12 columns by 6 rows
   * - VDD bump centres
     - x = 15.08 + 40i um, y = 5 + 40j um (i = 0 to 11, j = 0 to 5)
   * - VSS bump centres
     - x = 5.08 + 40i um, y = 25 + 40j um, so 10 um west of and 20 um north
       of each VDD bump
   * - Closest bumps of opposite rails
     - 22.4 um centre to centre
   * - Pad
     - joins its own strap along 16 um of the strap, centred on the bump,
       and no strap of the other rail, whose nearest straps lie 1 um beyond
       the edges of a 16 um pad; in the south VDD row and the north VSS row
       the pad stops at the die edge, and the drop figures take 6 of its 9
       feed points there
   * - Current
     - 311.6 mA a rail at the workload's 218.1 mW (TT, 0.7 V, run r12), or
       4.33 mA a bump on average
   * - Signal pins
     - 2,295 on M5 along the south edge, 5 um south of the centres of the
       first VDD row

The 40 um pitch of each rail is the feed pitch of the IR budget below, and
the straps of each rail repeat at half of it, so a bump on every other strap
gives that pitch in x. The VDD rows start at y = 5 um and the VSS rows half a
pitch higher, so that a row of each rail lies over the 35 um strip, where the
top's own cells draw their current. The pad length is part of the plan. M9
is thin, so a point feed leaves most of the drop in the strap next to the
bump. The top's share of the drop is 2.0% of 0.7 V (14 mV), and a single
point at each bump centre exceeds it.

.. list-table:: Static drop of the top's grid by feed model (routed top of run r12, 218.1 mW)
   :header-rows: 1

   * - Feed model
     - VDD
     - VSS
     - Run
   * - 16 um pad, feed points 2 um apart along the strap (612 a rail)
     - 1.86%
     - 1.71%
     - r12, ``make signoff``
   * - One point at each bump centre (72 a rail)
     - 2.46%, over the 2.0% share
     - 1.86%
     - r13, sign-off's ir check with the feed points of
       ``make bumps-gec_top`` at a pad of 0

A package that joins a bump over less than 16 um of its strap must be
checked again. The worst VDD drop lies in ``u_slice7`` in both runs.

Clocking
--------

``core_clk`` enters at the middle of the south edge and reaches every register
through a planned trunk at each level. The tree builder makes only the leaves
below the trunk's taps and below the clock gates. ``hclk`` clocks about 100
registers of the AHB-Lite slave in the middle of the strip and gets an
ordinary tree from the tree builder. The trunks are built by
``flow/gec_slice/cts_pre.tcl`` and ``flow/gec_top/cts_pre.tcl``, which find
every sink by query.

The trunk buffers at both levels and the top's leaves are SLVT, because the
RVT trees of release 1.1 put the partition's registers 250 to 293 ps behind
its pin. The partition's leaves are LVT, which holds its clock power to its
goal. The clock gates are the RTL's ``ICGx1_ASAP7_75t_R``. The tree builder
sizes a gate by its load and takes its cells from every library, whatever
its list says. While it runs, it is therefore barred from buffers larger than
``BUFx8`` at both levels, and in the partition also from every SLVT cell and
from gates larger than ``ICGx1``.

- Without the first bar it sizes every leaf to ``BUFx12f`` for its slew aim,
  and the partition's clock buffers took 2.2 mW against 1.3 mW in release
  1.1 (run r18).
- Without the others it builds the partition's leaves of SLVT ``BUFx6f`` and
  sizes every partition gate to ``ICGx5p33DC`` or more, although a gate
  drives only the buffer that starts its leaves. The gates' clock pins then
  load the taps, and the clock takes 1.63 mW against 1.33 mW (run r19).

The partition's leaves aim at a slew of 55 ps at the registers at SS, where
the tree builder's own aim is 38 ps, so that a leaf drives up to 32
registers. The registers' clock pin power is flat from 20 to 80 ps, and
sign-off allows 60 ps at TT. The top's gates drive 8 to 128 registers and
keep their size. Once the tree is built, its buffers and gates are kept from
timing repair, which would size them up again for slack that the tree
already gives.

The structure is the same in ``func`` and ``shift``. In ``shift``,
``scan_en`` opens every clock gate through its test enable, so each register
keeps its functional branch and a shift hop sees the same skew as a capture
path. Chains run by clock branch (Test and scan), so a hop goes from one
gate's leaves to another's only where one gate's run ends.

Partition
~~~~~~~~~

The partition has 3,296 registers, 2,944 of them behind 23 clock gates of 128
registers each, and eight SRAMs with two clock pins each. The registers of
every gate lie in both channels, so no gate belongs to one region. The gates
stay where placement puts them, beside their enable logic.

.. list-table:: Partition clock structure
   :header-rows: 1

   * - Level
     - Cell
     - Placed
     - Drives
   * - Root
     - ``BUFx24_ASAP7_75t_SL``
     - at the clock pin, 57.6 um from the west edge
     - the trunk net
   * - Region taps
     - ``BUFx16f_ASAP7_75t_SL``
     - at the centroid of their sinks in the south band below the SRAM tiers,
       in the west channel and in the east channel
     - the gates and ungated registers of their region
   * - Clock gates
     - ``ICGx1_ASAP7_75t_R`` from the RTL, ``ICGx1_ASAP7_75t_L`` after the
       tree builder
     - by placement
     - the first buffer of their leaves, 128 registers each
   * - Leaves
     - ``BUFx4`` to ``BUFx8``, LVT, nearly all ``BUFx6f``
     - by the tree builder
     - up to 32 registers each, at a 55 ps slew aim
   * - SRAM clock drivers
     - a copy of the driver of the nearest early net
     - beside the SRAM's clock pins
     - one SRAM each

The tree builder runs three times, each time on named nets. It first builds
the leaves behind each clock gate. It then builds the tap nets, on which a
gate's clock pin carries the latency of its leaves, so the ungated registers
are delayed to meet the gated ones. Last it builds the trunk net, on which
each tap carries its own latency, and puts a delay buffer ahead of the taps
that would otherwise come early. An SRAM is clocked from the nearest ungated
net that the clock reaches at least 80 ps before the registers' mean at SS in
the tree step's estimate. The lead is meant for the SRAM's 50 ps hold time,
and costs nothing at the SRAM's inputs, which come from registers. It shrinks
by about half from SS to FF, and hold repair delays an input where it falls
short.

.. list-table:: Partition clock arrival from the pin at 30 ps slew, routed (ps)
   :header-rows: 1

   * - Sinks
     - Count
     - SS mean (min to max)
     - FF mean (min to max)
   * - Registers of the south tap
     - 1,259
     - 184.3 (155.1 to 194.2)
     - 110.7 (97.0 to 115.4)
   * - Registers of the west tap
     - 1,735
     - 186.7 (167.4 to 202.5)
     - 114.4 (103.9 to 126.0)
   * - Registers of the east tap
     - 302
     - 200.9 (178.7 to 212.7)
     - 122.2 (109.2 to 130.7)
   * - All registers (bound 220 ps at SS for the mean)
     - 3,296
     - 187.1 (155.1 to 212.7)
     - 113.7 (97.0 to 130.7)
   * - Registers on port paths
     - 323
     - 169.5 (155.1 to 180.4)
     - 104.9 (97.0 to 110.8)
   * - SRAM clock pins
     - 16
     - 162.6 (151.2 to 170.8)
     - 100.9 (95.5 to 105.4)

A register is counted with the tap that its clock gate or its own clock pin
hangs on, and most gates sit in the west channel. The SRAMs' clock pins are
counted apart (release 1.2's first run, r18, counted the eight read clocks
with the registers). The port registers lie in the south band, 7 to 32 ps
before the mean at SS. Sign-off allows them 5% of the period (50 ps) and measures
31.7 ps, against the 30 ps for which the port budgets were derived, so flat
timing is what shows that they hold (integration notes, Budgets). The SRAMs'
clock buffers and wires take back most of the 80 ps lead that their nets had
at the tree step, so an SRAM is clocked about 25 ps before the registers'
mean at SS and 13 ps at FF. No hold buffer drives an SRAM input. An SRAM
clock buffer's size follows the net that it copies, so its two pins (50 fF)
see 27 ps at TT behind a copy of a tap (two SRAMs), 56 ps behind a
``BUFx6f_L`` (five) and 82 ps behind a ``BUFx4_L`` (one). Sign-off holds
only the registers' clock pins to 60 ps at TT, and the SRAM's view allows
227 ps and gives arcs that do not depend on the clock's slew. The mean is tabulated against the pin's slew
with the partition's views (182.3 ps at 10 ps to 203.6 ps at 160 ps, SS),
and the top is balanced against that table. The figures are those of the
release run, r19.

Top
~~~

The strip holds about 2,800 ungated registers and 300 clock gates. The eight
partition clock pins lie on the partitions' south edges, at x = 62.3, 177.2,
292.1 and 407.1 um and y = 35.1 um (near row) or 134.5 um (far row).

.. list-table:: Top clock structure
   :header-rows: 1

   * - Level
     - Cell
     - Placed
     - Drives
   * - Root
     - ``BUFx24_ASAP7_75t_SL``
     - at the ``core_clk`` pin, x = 230.4 um
     - two branches
   * - Branches
     - ``BUFx24_ASAP7_75t_SL``
     - midway between the two columns of each half, on the strip's middle
       line (y = 18.1 um)
     - two column taps each, 57.4 um either way
   * - Column taps
     - ``BUFx24_ASAP7_75t_SL``
     - under each column's partition pins, on the middle line
     - the far partition's pin, the near pin's driver and the strip's delay
       line
   * - Near pin drivers
     - ``BUFx12f_ASAP7_75t_SL``
     - beside the column tap
     - the near partition's pin
   * - Strip delay lines
     - four ``BUFx12f_ASAP7_75t_SL`` in series
     - beside the column tap
     - the strip tap
   * - Strip taps
     - ``BUFx24_ASAP7_75t_SL``
     - at the centroid of the column's strip sinks
     - the column's clock gates and ungated registers
   * - Clock gates
     - ``ICGx1_ASAP7_75t_R`` from the RTL
     - moved to the centroid of their registers before the tree is built
     - up to 128 registers each
   * - Leaves
     - ``BUFx4`` to ``BUFx8``, SLVT, nearly all ``BUFx6f``
     - by the tree builder
     - up to 64 pins each

Root, branches and column taps form an H-tree along the strip. Each column
tap lies 186.2 um of wire from the root in the west half and 194.8 um in the
east half, because the clock pin sits 4.3 um west of the columns' centre, so
the east columns are reached a few ps later. A
strip sink goes to the column nearest it in x, and the two middle columns
take the front end, tables and AHB bridge. A clock gate goes with its
registers. Placement leaves the output buffer's lane gates by the ready logic
in the middle, up to 200 um from their lanes, so the trunk script moves every
gate to the centroid of its registers first. The nets from the root to the
far pins have a rule of double width and spacing. The clock routes on M4 to
M7. The tree builder runs twice at the top, first on the nets behind the
gates and on ``hclk``, then on the four strip tap nets.

A far partition's pin is 116 um of wire above its column tap and a near one
17 um, so the near pin's driver stands in for the longer wire. A partition's
registers are reached at its pin's arrival plus its insertion delay at that
pin's slew, about 187 ps at SS and 114 ps at FF. The strip's path is made to
match that sum. Its delay line takes about 60 ps at SS, and the strip tap,
gate and leaves the rest. The strip's mean is the reference of every top
port budget, and each partition's offset is its mean less the strip's.

.. list-table:: Top clock arrival from the ``core_clk`` pin, flat timing (ps)
   :header-rows: 1

   * - Point
     - SS
     - FF
   * - Column tap output
     - about 125
     - about 90
   * - Near partition pins (``u_slice0``, 2, 4, 6)
     - 143.7 to 146.0
     - 102.7 to 104.9
   * - Far partition pins (``u_slice1``, 3, 5, 7)
     - 136.3 to 138.5
     - 101.6 to 103.6
   * - Partition registers' means
     - 326.1 to 328.5
     - 212.6 to 218.7
   * - Strip registers' mean (bound 400 ps at SS)
     - 315.5
     - 208.8
   * - Each partition's mean less the strip's (bound +/-20 ps)
     - +10.6 to +13.0
     - +3.8 to +9.9

The figures are those of the flat timing of the release run, r19, and the
integration notes (Clocks) give them for each site. Arrivals are midway between the early
and the late arrival. A partition whose mean comes out more than half a
buffer's delay ahead of the strip after routing gets a delay buffer beside
its pin in the top's ECO.

The far pins' 116 um of wire does not scale with the corner, while the near
pins' driver and the strip's delay line do. The near pins therefore come
7 ps after the far ones at SS and 1 ps after them at FF. The partition's LVT
leaves slow more from FF to SS than the strip's SLVT ones, so every
partition lies 11 to 13 ps behind the strip at SS and 4 to 10 ps at FF. The
delay line's four stages were sized on the SLVT leaves of run r18, whose
offsets were -9.1 to -3.4 ps at SS and -0.5 to +8.3 ps at FF, and both
corners stay inside the bound with either tree.

Clock budgets
~~~~~~~~~~~~~

Each part of the structure may take these figures. The first three are the
release's bounds, and the rest keep the bounds and the port budgets within
reach.

.. list-table::
   :header-rows: 1

   * - Part
     - SS
     - FF
   * - Partition registers' mean from the pin
     - at most 220 ps
     - at most 150 ps
   * - Strip registers' mean from the ``core_clk`` pin
     - at most 400 ps
     - at most 260 ps
   * - Each partition's mean less the strip's
     - +/-20 ps
     - +/-20 ps
   * - Registers on port paths from their level's mean (the port budgets'
       derivation, against sign-off's 50 ps)
     - 30 ps
     - 30 ps
   * - Skew on one net that the tree builder builds (``-max_skew``)
     - 25 ps
     - 25 ps
   * - The four column taps' outputs
     - within 10 ps
     - within 10 ps
   * - A near and a far partition pin of one column
     - within 10 ps
     - within 10 ps
   * - An SRAM's clock against its partition's registers' mean
     - no bound, hold repair covers a short lead
     - no bound, hold repair covers a short lead

The partition's clock routes on M4 to M6 and the top's on M4 to M7, and the
flow estimates clock wires as M5. The tree builder gives the upper half of
the levels that it builds double spacing. The top's trunk nets, from the root to the
far partition pins, have a rule of double width and spacing.

Hold across the levels
~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the registers' mean arrival, with the 5% early
and late derates over the whole tree and no common path credited. The shard
inputs' minimum input delay is 0 ps, because the requirements give only the
450 ps maximum and the fabric gives no later hold guarantee. A hold check
from a port to the strip therefore pays about a tenth of the strip's latency
at FF, 21 ps at 210 ps against 25 ps at 251 ps in release 1.1, and more for
a capture register behind the strip's mean. Most of the top's hold buffers
lie on the shard inputs for this reason. Clocking the input buffer's first
stage from an early leaf would save most of them, and is not done in this
release.

The broadcast and the partition outputs are budgeted against the
partition's own mean. The skew margin of the port budgets holds the +/-20 ps
between the two means and a port register's 30 ps from its mean, and the
derates on the clock path below the column tap come on top (integration
notes, Budgets). Flat timing applies all of them to every port in all eight
sites.

Budgets
-------

- Partition port budgets are one set for all eight sites, derived in the
  integration notes from the far row's outer columns at SS and the near row's
  inner columns at FF.
- Static IR drop is 3% of the supply per rail in total, shared as 1.0% inside
  the partition and 2.0% in the top's grid, which is fed at bumps on the M9
  straps at a 40 um pitch for each rail (Bump plan). Each SRAM counts as 2 mW. The
  partition's power run reads a build-time copy of the SRAM view without its
  internal power, so that sign-off's added 2 mW is the SRAM's whole power. At
  the top, sign-off counts each partition with its own run's power, and our
  own check fails the top if its total power is below the sum of the levels.
- SLVT is at most 35% of the cells at each level, counted by our own rules
  scripts.
- Throughput is one beat per cycle for the four-parity code with
  ``MAC_COLUMNS`` = 4, back-to-back same-row updates included, and one beat
  per cycle during a close. With three columns the four-parity code runs at
  half rate, and the target then holds for up to three parity rows. The
  workload run prints ``FIGURE update_beats_per_kcycle``,
  ``FIGURE close_beats_per_kcycle`` and ``FIGURE close_latency_cycles``.

ECO 1: DROP_INFO
----------------

This section is release 1.3's. From release 2.0 on the RTL carries
``DROP_INFO`` (Release 2.0, Fold), and the ECO stage, its patches and the
``gec_top_eco1`` configuration stand in release 1.3's commit, 927d704.

Release 1.3 adds the read register ``DROP_INFO`` (interface note, Dropped
beats), which holds the tag and cause of the first dropped beat. Release 1.2
is signed off and its partitions are in place, so the change is made as a
functional ECO on release 1.2's routed top. The partition is unchanged in all
eight sites, and release 1.2's RTL, flow, scripts and constraints stay as they
are, so that ``make`` rebuilds its databases before the ECO.

The RTL change is the patch ``eco/drop_info_rtl.patch``, which ``make``
applies to a copy of the frozen RTL under ``build/gec_top_eco1/src``. The
testbench and its model change by patches in the same folder.

Logic
~~~~~

.. list-table:: Units touched
   :header-rows: 1

   * - Unit
     - Change
   * - ``gec_ahb_slave``
     - Word 6 of the register block (0x018) is mapped, so that it no longer
       gets ERROR. Offsets 0x01C to 0x0FF still do.
   * - ``gec_in_skid``
     - Each of the two entries keeps op, group and the reserved flag of its
       beat's TUSER as received (6 flops each), because the decoded fields in
       ``head_info`` lose op[0] of an UPDATE or DELTA, op of a malformed beat
       and the group of a REPAIR beat.
   * - ``gec_regs``
     - A select flop for word 6, ``drop_valid`` and 18 field flops, the load
       and clear logic, and the new word in the read multiplexer. ``ID``'s
       revision steps to 0x02. The select flop is one more bit of the
       registered decode of ``access_address``, the core side's copy of the
       bus, loaded on every core edge like the other six, so it adds no
       crossing.
   * - ``gec_top``
     - Wiring only: the head beat's TUSER[14:0] and reserved flag, from
       ``head_info`` and the new entry fields, to ``gec_regs``.

The command front end is unchanged. It decides on the head beat of the input
buffer in the cycle in which it pops it, and its ``status_events`` come from
that decision in the same cycle, so the head's TUSER fields and the events
always belong to one beat. The events are one-hot in MALFORMED, CONFLICT and
FAILED_DROP, because each comes from the head beat under exclusive
conditions, so the cause is their binary code. ``head_info`` keeps slot,
shard and column as received for every op and loses only the group of a
REPAIR beat, op[0] of an UPDATE or DELTA and the op of a malformed beat, which
the new entry fields keep. The
register loads on ``drop_event && (!drop_valid || drop_clear)``, which makes
the new drop win over a clear in the same cycle. The clear is a write to word
6 with byte lane 3 in its mask and bit 31 set. The field flops have no
reset and load only with that condition. They are read through
``drop_valid``, so a core reset or a clear reads as zero without clearing
them. The register is on ``core_clk`` like every other, so a fabric reset
alone leaves it.

The read multiplexer of release 1.2's words is kept whole as
``table_rdata`` (a ``keep`` in synthesis), and ``DROP_INFO`` is ORed behind
it. ``table_rdata`` is zero at word 6, because none of its selects is set
then. Synthesized in one piece, the new multiplexer came out different in
every one of its 19 changed bits, and the netlist update had to bring 372
gates and remove 253. With the old multiplexer kept, only the bits that
change in function get new gates: the last gate of each of bits 0 to 17 and
31, and the cone of bit 1, which gains ``ID``'s revision bit.

.. list-table:: Synthesis of the patched RTL against release 1.2's
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area
   * - Release 1.2 top (``build/gec_top/synth``)
     - 23,144
     - 8,369
     - 41,903 um2
   * - Patched top (``build/gec_top_eco1/synth``)
     - 23,681
     - 8,401
     - 41,941 um2

The flat synthesis builds every cone anew, so the cell count differs by 537
cells while only 32 registers are new. The difference that the layout must
take over is what the router's netlist update finds when it pairs the
patched netlist with the routed top: 32 new flops and 151 new gates come, 58
gates go, and 493 nets get other pins. Of the 58, 37 are the cone of
``bridge_rdata[1]``, 17 are the last gates of read bits 0 and 2 to 17 (two
of them given another function under their old names), one is the AHB
slave's decode of the register block, and two full adders and an inverter
belong to the repair plan's overflow count, which the update rebuilt from
the new netlist's gates although its function is unchanged. Bit 31 needs no
gate removed.

Layout
~~~~~~

The ECO is the stage ``make eco-gec_top_eco1`` (``flow/gec_top_eco1``) on
release 1.2's final database, in this order. The targets below are fixed from
the difference that the netlist update takes over, which is known before any
layout step.

1. The patched netlist gets release 1.2's scan flops, scan enables and chain
   hops (``scan_netlist.py``), so that the netlist update changes only what
   the RTL changed.
2. The fillers go. The netlist update adds and connects the new cells by
   name and leaves them beside their fan-in. A start cell that it gives
   another function is counted as removed, and a copy under a new name takes
   its place. A new gate that the update joins straight to a port moves
   behind that port's input buffer.
3. The 32 new flops become scan flops, and the new cells are legalized into
   free sites with every start cell locked. They lie by the register core
   (``u_regs``) and by the input buffer's TUSER decode (``u_in_skid``) in
   the middle of the strip, where release 1.2's routed top holds 38.6% of
   cells and 53.8% of fillers (x 140 to 240 um, y 0 to 12 um).
4. Each new flop hangs on a leaf of the strip's tree that drives ungated
   ``core_clk`` flops. Each added sink delays its leaf at the flops already
   on it, whose hold paths the ECO may not repair, so a leaf takes a new flop
   only while its flops keep 4 ps of hold slack in the ECO's view after the
   estimated delay (the leaf buffer's resistance by its drive, times the new
   pins and wire, doubled for the rerouted leaf). Only leaves whose buffer
   lies within 30 um take a flop, because a long wire on a leaf slows its
   edge at every sink. A flop goes to the leaf in reach that keeps the most
   hold slack, among those that qualify, and where none in reach does, to
   the one in reach with the most slack left. The floor of 4 ps lies above the largest gap between the ECO's view
   and sign-off at the top's fast corner, 3.5 ps in run r19, so these flops
   keep positive hold at sign-off, which times every mode and corner. The
   repair margin of 6.5 ps applies to the paths that the ECO may repair. In
   run r20, 12 of the 32 flops found no leaf in reach that qualified, and
   the worst hold ended at 2.7 ps in the ECO's view and +2.2 ps at
   sign-off.
5. The new flops of each unit join the ``core_clk`` chain hop nearest them,
   between two ungated flops, in nearest-neighbour order. Both units join
   chain 35, which grows from 1,181 to 1,213 flops. The chain table of the
   top is written anew for the scan shift check.
6. The changed nets are routed incrementally. Setup and hold are repaired on
   the touched nets only, with every other net and cell under
   ``dont_touch`` meanwhile, at the margins of release 1.2's own ECO stage
   (5 ps setup, 6.5 ps hold). Fillers go back, and the final step extracts,
   writes the netlist and DEF, and the GDS follows.

Nothing adds a timing exception or changes the constraints. The new cells
other than those of ``u_regs`` and ``u_in_skid`` are the gates of the read
multiplexer by the register core, the AHB slave's decode gate by the AHB
pins in the middle of the strip, and the three repair-plan cells, which the
legalizer keeps where the update put them.

Sign-off's ``equiv`` proves the ECO's netlist against the patched netlist of
synthesis, and its ``rtl`` check against the patched RTL, with scan held off.
``make equivalence-gec_top_eco1`` proves the same netlist against the patched
RTL with the equivalence checker.

Targets
~~~~~~~

The ECO's own targets are sign-off's figures of the frozen check, at most
twice the difference that the netlist update takes over, within the bounds
of release 1.3. We take that difference, and not the cell count of the two
flat syntheses, because the flat count (537 cells) measures how differently
synthesis built cones whose function did not change, which the update keeps. The cells added count the update's 183 and the repair
buffers. The nets rerouted count the 493 nets with other pins and the
neighbours that the detailed router moves.

.. list-table:: ECO targets (``gec_top_eco1`` goals)
   :header-rows: 1

   * - Figure
     - Difference taken over
     - Target
     - Bound of release 1.3
     - Run r20
   * - ``cells_added``
     - 183
     - at most 366
     - 400
     - 192
   * - ``cells_removed``
     - 58
     - at most 100
     - 100
     - 58
   * - ``nets_rerouted``
     - 493
     - at most 986
     - 1,000
     - 856
   * - ``cells_moved``, ``cells_resized``
     - 0
     - 0
     - none
     - 0

Every target of release 1.2 holds on the ECO'd top and flat (Planned size,
Release 1.3). The sign-off configuration ``signoff/gec_top_eco1.toml``
includes the top's locked limits and bump file and carries the top's goals
of release 1.1. Its ``[frozen]`` table starts from release 1.2's routed top
and keeps ports, pins, pin order, outline, placement and clock tree, except
for the listed cells that the patch removes and the new flops as new sinks
of the tree. The ECO stage writes that list with the registers that each
removed cell fed (``signoff/gec_top_eco1.frozen.toml``).

Release 2.0
-----------

Release 2.0 is the next full spin of both levels from the RTL. It carries
``DROP_INFO`` in the RTL itself, adds spare cells at both levels so that a
later fix can be made in metal only, and removes the weaknesses that
releases 1.2 and 1.3 list for the partition's SRAM clocks, port registers,
power and IR drop and for the top's hold buffers. The partition keeps its
outline, pins and pin order, and the port budgets stay as released.

Fold
~~~~

``rtl/`` is release 1.2's RTL with ``DROP_INFO`` written in as a base design
has it. The register map's word 6 is a seventh register word of the one read
multiplexer, and release 1.3's kept multiplexer, which served only to keep
the ECO small, is gone. The input buffer keeps {reserved, op, group} of each
entry beside its row fields, as in release 1.3. The testbench and the model
are release 1.3's. ``make fold-equivalence`` proves the folded RTL equal to
release 1.3's patched RTL (release 1.2's RTL with the ``DROP_INFO`` patch,
both taken from release 1.3's commit) with the equivalence checker, for
both clocks, and ``FOLD_FAULT=1`` runs the same proof against release 1.2's
RTL, which must fail. The RTL is frozen again at the fold's commit.

Spare cells
~~~~~~~~~~~

A fix of a flop and about ten gates must be possible in metal only anywhere
in either level. Each spare cluster holds one cell of each kind below, in
RVT like the design's flops, and one tie cell.

.. list-table:: Spare cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 0.365
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 0.117
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 0.073
   * - Two-input NAND
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - Two-input NOR
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - AND-OR (``AO21``)
     - ``AO21x1_ASAP7_75t_R``
     - 1
     - 0.087
   * - OR-AND (``OA21``)
     - ``OA21x2_ASAP7_75t_R``
     - 1
     - 0.102
   * - Exclusive OR, for the GF(2^8) datapath
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 0.160
   * - Two-way select (``AO22``)
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 0.131
   * - Tie low
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.044
   * - Cluster
     -
     - 13
     - 1.428

One cluster gives a one-bit control fix its flop and eleven gates, and any
cell has a second cluster within about one reach more. A fix repeated over
many lanes of the datapath, such as one XOR in each of 16 byte lanes, needs
the clusters of a whole region and is beyond this plan (design review, V13).

- Clusters are placed after detailed placement by
  ``flow/common/spares.tcl`` as a greedy cover. Of the free places on a 2 um
  grid, the one that reaches the most standard cells not yet covered takes
  the next cluster, until every cell lies within the reach. A cluster that
  no cell needs is then dropped, and two clusters give way to one where a
  single place reaches every cell that only they reach. The reach is 22 um
  in the partition and 36 um at the top, 3 to 4 um inside the 25 um and
  40 um of the rule, for where the cells really land and for later
  legalization. If the spares then fall short of 0.6% of the level's
  standard-cell area, the cover is repeated at half the reach, so that the
  extra clusters go where the cells are. The script finds free sites from
  the rows, the placed cells, the blockages and the SRAM halos, and places
  each cluster on free sites of one row or of adjacent rows.
- Every spare input is tied low through its cluster's tie cell (26 inputs,
  which the tie cell's view does not limit). Outputs stay open. The spares,
  the tie cells and the tie nets are ``dont_touch``, so that neither timing
  repair nor the tree builder uses them. A fix that takes an input off the
  tie net destroys and reroutes the tie net's wires with its own, as any
  metal-only ECO does for a net whose pins change, so no other input is
  left open.
- The spare flop's clock pin is on ``core_clk`` at placement, so that the
  flow's constraint check sees no unclocked register. The tree's hook takes
  it off the clock net before the tree is built, as it does the SRAMs' clock
  pins, and hangs it on the nearest ungated leaf net once the tree is built
  (a ``core_clk`` or an ``hclk`` leaf at the top), so that it runs free as
  most fixes need. A spare flop thus costs one register clock pin on an
  existing leaf and no branch of its own, and a fix can move it to another
  leaf in metal. The flop is made ``dont_touch`` only then, because the
  database does not move a pin of a ``dont_touch`` instance. Its D, SI
  and SE are tied low, so it launches and captures no path, and it is on no
  scan chain, so that the chains keep their lengths. A fix that uses it
  stitches it into the nearest chain or states why it need not. The cell
  has no reset pin, so a fix builds a synchronous reset from a spare gate at
  D, as the RTL does everywhere.
- The spares join the netlist after synthesis and drive nothing. Sign-off's
  structure and equivalence checks and our own equivalence check compare
  the netlists with them in, and the chain check leaves the spare flops out
  by name.
- Spare area is counted inside each level's cell-area goal and must lie
  between 0.5% and 2% of the level's standard-cell area. The floorplan and
  scan rules scripts hold the placed design to that and to the distance
  rule, and ``make spares-gec_slice`` and ``spares-gec_top`` hold the final
  layouts to them in ``make signoff``.

The partition's core holds standard cells in the south band and in the two
channels. In run r22 the cover placed 13 clusters there (18.6 um2, 0.70% of
the final layout's 2,672.6 um2), which leaves the partition 27 um2 under its
2,700 um2 goal. At the top the 0.6% floor set the count at placement, 21
clusters in the strip (30.0 um2, 0.58% of the final layout's standard-cell
area). The integration notes list the spares by kind and count, and the
hand-off carries their names and places.

Partition clock and power
~~~~~~~~~~~~~~~~~~~~~~~~~

- SRAM clock pins. Each SRAM gets a fixed ``BUFx12f_ASAP7_75t_L``, fed from
  the nearest early net as before and placed in the channel beside its
  clock pins. Its two pins and 4 um of wire load it with about 55 fF, for an
  estimated 33 ps at TT and 50 to 60 ps at SS, against 56 to 82 ps at TT
  behind the copies of release 1.2. Run r22 measured 34.7 to 39.4 ps at TT
  and 48.7 to 53.0 ps at SS. Release 1.2's trial of fixed buffers
  overflowed global routing in the gcell column just inside the pin edge of
  ``u_bank0.u_sram_high`` and ``u_bank2.u_sram_high`` (x = 44.46 to
  45.03 um). Over the macro's edge only M5 and M6 are free, and the M5 strap
  pair of the core grid (x = 44.58 to 44.89 um, at 0.3 um plus multiples of
  5.4 um from the core's west edge) lay in that very column, so the pin
  wires had few vertical tracks there. The floorplan's grid now takes the
  strap offset that keeps every pair as far from every SRAM pin edge as the
  5.4 um pitch allows, 0.93 um at an offset of 1.19 um, so no pair lies in
  the column next to a pin edge. ``make sram-clock-gec_slice`` lists every
  SRAM clock pin's slew at SS, TT and FF on the final layout and fails above
  60 ps at TT, the bar to which sign-off holds the registers' clock pins.
- Port registers. The budgets were derived for port registers within 30 ps
  of the partition's mean clock arrival (Clock budgets), and release 1.2
  measured 31.7 ps at SS on the output buffer's registers, which hang on the
  south tap's ungated leaves. After the tree is built, the hook puts a
  ``BUFx2_ASAP7_75t_L`` ahead of the driver of every leaf that clocks a port
  register more than 20 ps before the mean at SS, and repeats the step on
  the delayed tree, up to three rounds, before timing repair. The small
  buffer drives one pin, so the 23 such buffers cost 0.035 mW, where a
  buffer of the leaf driver's size after it cost 0.15 mW, and a delay at the
  south tap moved the mean with the region and did not converge (run r21).
  The buffers drive clock nets, so they are kept from timing repair with the
  rest of the tree. The 10 ps between the hook's 20 ps and the 30 ps bound
  cover the gap from the tree step's estimate to the routed layout, which
  ``make port-offsets-gec_slice`` measures on the final layout: it fails a
  port register more than 30 ps from the mean at SS or at FF.
- IR drop. Release 1.2's worst VDD drop, 0.99%, lay at the clock buffer of
  ``u_bank3.u_sram_high``, a ``BUFx16f`` two rows from the north edge,
  between two M5 straps. Every SRAM clock buffer is now placed with its
  centre under the M5 strap nearest its SRAM's clock pins on the channel
  side, and at least four rows below the core's north edge, so that its
  current reaches the grid over the shortest rail. The target is 0.95%,
  which leaves room inside the partition's 1.0% share. Run r22 reads 0.50%
  at a repair buffer in the east channel, and the SRAM clock buffers are no
  longer among the worst.
- Power. The spares add about 0.01 mW (13 flop clock pins on existing
  leaves and their leakage), and the fixed SRAM buffers about as much,
  against the 0.08 mW of room that release 1.2 left under 25.23 mW. If the
  first layout misses, the clock's added cells are the parts to trim, since
  the SRAMs' 16 mW is fixed. Run r22 reads 25.21 mW: the spares take
  0.016 mW, the SRAM clock buffers 0.017 mW more than release 1.3's copies,
  and the port registers' delay buffers 0.035 mW.

The partition's outline, pins and pin order are release 1.3's. ``make
partition-pins-gec_slice`` compares the final abstract's outline, pin
shapes and pin order with a list written from release 1.3's abstract,
committed with its generator.

Early leaf at the top
~~~~~~~~~~~~~~~~~~~~~

The shard inputs have a minimum input delay of 0 ps, so each input's hold
check pays the place of its capture register in the tree (Hold across the
levels), and most of release 1.2's 2,068 hold buffers sit on these inputs.
The input buffer's first stage, the registers that capture ``s_axis_t*``
(both entries' data, row fields and user fields, the valid bits and the
close hold, 2,141 registers of ``u_in_skid``), is clocked from early taps
of its own. ``s_axis_tready`` also drives an output port, whose budget
counts from the mean, so it stays on the strip's leaves.

Release 1.2's routed top gives the window at FF, the corner where hold
binds. The strip's mean is 208.8 ps. The first-stage registers lie 14.1 ps
before to 9.4 ps after it (3.4 ps before on average), and their D pins keep
a median hold slack of 12.7 ps, nearly all with one hold buffer of 8 to
10 ps. Their outputs feed the broadcast registers and the head entry, whose
hold slack from the first stage is 21.5 ps at the median and 8.4 ps at the
worst. Moving the first stage earlier by L therefore frees the inputs of
their buffer once L is about 10 ps, and costs the broadcast registers
buffers once L passes about 15 ps at the tail and 20 ps at the median. We
aim the head entry at about 12 ps before the mean at FF. The second entry
captures the inputs without the head's select, so its inputs have the
shortest paths, and it feeds only the head entry, whose own clock is early
too. It can therefore go earlier still.

- Each column's delay line gets two early taps, placed at the centroids of
  that column's head-entry and second-entry registers, and the tree builder
  builds their leaves with the other strip taps. No other register moves.
  The early taps drive no clock gate, so their leaves need none of the delay
  by which the tree builder brings the strip's ungated registers to its
  gated ones, and that alone puts them well ahead. Fed from the line's third
  stage, the first stage lay 36 ps before the strip's mean at FF, its fanout
  to the broadcast registers took 2,027 hold buffers, and the top 2,411 in
  all (run r21). The head entry's tap is therefore fed after six stages, the
  strip's four and two of its own, and the second entry's after five.
- In the release layout (run r22) the head entry lies 12.3 ps before the
  strip's mean at FF on average (6.7 to 19.0 ps) and 24.3 ps at SS, and the
  second entry 21.7 ps at FF and 38.9 ps at SS. The top places 683 hold
  buffers, 307 of them on the broadcast registers and 159 on scan hops into
  the head entry.
- The first stage is a quarter of the top's 8,401 registers, so it pulls the
  strip's mean earlier, and every partition's offset from the strip grows by
  as much. In run r22 the offsets are +12.9 to +16.0 ps at SS and +4.4 to
  +10.3 ps at FF, inside the +/-20 ps bound, which the flat timing's clock
  figures check. A partition over +18 ps would get one more stage on the
  strip's delay line in the next run.
- Paths from the front end into the first stage (pop, close release)
  capture early and lose as much setup, against the top's 80 ps of slack in
  release 1.3. The top's worst setup slack comes out at 62.8 ps at the ECO
  in run r22. A path from the first stage to the broadcast registers or the
  head entry needs a hold buffer where its slack falls under the lead plus
  the repair margin.
- Scan chains run by clock branch and location, so a chain may hop between
  the early taps' leaves and the strip's leaves. Each such shift hop pays the
  lead in hold, and its buffers count in the 1,036.
- The first stage lies within sign-off's 50 ps of the mean for port
  registers, at 48.3 ps at worst (a second-entry register at SS). It is a
  designed exception all the same, so sign-off's offset list names it, with
  this reason.
- The 450 ps input budget at SS loses the lead. A first-stage path is the
  input buffer and the entry's select, about 50 ps at SS, so setup keeps
  over 400 ps.
- The target is at most 1,036 hold buffers, half of release 1.3's 2,072.

The top's tree settings name the leaf cells that the tree builder uses.
Release 1.2's list named LVT buffers, while its leaves came out mostly as
SLVT ``BUFx6f``, so the list names the SLVT ``BUFx4``, ``BUFx6f`` and
``BUFx8``. In run r22 the top's 846 leaf buffers are exactly those: 108
``BUFx4``, 620 ``BUFx6f`` and 118 ``BUFx8``, all SLVT.

Hold margins
~~~~~~~~~~~~

The flow's hold margins (3 ps partition, 4 ps top in the stages, 6.5 ps in
both ECOs) rested on the gaps measured in runs r17 to r19. ``make
hold-gap-gec_slice`` and ``hold-gap-gec_top`` measured the gap between the
ECO's view and sign-off's on the first release 2.0 layouts (run r21): at
worst 2.0 ps in the partition and 3.3 ps at the top, both at FF. Each ECO
now repairs hold to that gap and 2 ps more, because a lower margin brings
other endpoints to it: 4.5 ps in the partition and 5.5 ps at the top. The
stages keep their margins, which the ECO's own repair follows.

Targets
~~~~~~~

.. list-table:: Release 2.0 targets
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
     - Run r22
   * - ``gec_slice`` and ``gec_top``
     - SIGNOFF PASS, and ``--release`` PASS
     - the requirements
     - both
   * - Folded RTL
     - equal to release 1.3's patched RTL, seen to fail on release 1.2's
     - Fold
     - proved, 11,875 points
   * - Spare area, each level
     - 0.5% to 2% of its standard-cell area
     - Spare cells
     - 0.70%, 0.58%
   * - Distance from any standard cell to a full cluster
     - at most 25 um (partition), 40 um (top)
     - Spare cells
     - 22.6 um, 37.2 um
   * - SRAM clock pins' slew at TT
     - at most 60 ps, listed at SS, TT and FF
     - sign-off's bar for register clock pins
     - 34.7 to 39.4 ps
   * - Partition port registers from the mean at SS and FF
     - within 30 ps
     - Clock budgets
     - 18.6 ps, 10.5 ps
   * - Partition static IR drop
     - at most 0.95%
     - room inside the 1.0% share
     - 0.50%
   * - Partition power
     - at most 25.23 mW
     - release 1.1's goal
     - 25.21 mW
   * - Top hold buffers
     - at most 1,036
     - half of release 1.3's 2,072
     - 683
   * - Partition outline, pins and pin order
     - release 1.3's
     - the top's assembly
     - equal
   * - Every target of release 1.3
     - as stated in Planned size
     - releases 1.0 to 1.3
     - met (README, release notes)

A target missed after three different, well-founded attempts stays in
``signoff/pending`` with its best figure and cause, and the release goes on.

Release 2.1
-----------

Release 2.1 is the first metal-only fix on release 2.0. It adds
``DROP_INFO.MULTIPLE`` and steps the ``ID`` revision to 0x03 (interface note,
Dropped beats). The change is made on release 2.0's routed top from the spare
cells that release 2.0 placed: every cell keeps its master and place, the
base layers are unchanged, and the partition is untouched in all eight sites.
``rtl/``, the flow scripts and the constraints stay as release 2.0 has them,
so that ``make`` rebuilds its databases, and the ECO stage starts from the
routed top that this gives.

Patch
~~~~~

The RTL change is ``eco/multiple_rtl.patch``, which ``make`` applies with the
testbench and model patches to a copy under ``build/gec_top_eco2/src``. It
touches ``gec_regs`` only.

- ``drop_multiple`` is a new register. A core reset clears it, a clearing
  write (``drop_clear``) clears it, and otherwise a drop event while
  ``drop_valid`` is 1 sets it. The clear comes first, so a drop at the edge of
  a clearing write loads as a first drop with ``MULTIPLE`` 0.
- ``DROP_INFO`` reads ``{VALID, 12'd0, MULTIPLE, fields}`` while ``VALID``
  is 1, and 0 otherwise, as before.
- ``ID_VALUE`` is 0x4745_4303.

Netlist change
~~~~~~~~~~~~~~

The script ``flow/gec_top_eco2/eco.tcl`` finds every net from the registers
that the RTL names, checks the master of each cell that it passes, and joins
spare pins to those nets. Unused inputs stay on the cluster's tie cell, so an
AO21 with B tied low serves as an AND gate.

.. list-table:: Changed logic
   :header-rows: 1

   * - Function
     - Release 2.0 nets used
     - Spare cells
   * - ``MULTIPLE``, next = reset_n & clear_n & ((event & VALID) | MULTIPLE)
     - ``event_n``, ``VALID``, ``reset_n`` and ``clear_n``, all taken from
       the gates of ``drop_valid``'s next state
     - ``spare_006``: ``flop_0`` holds ``MULTIPLE``; ``inv_0`` (MULTIPLE),
       ``inv_1`` (VALID inverted), ``nor_1`` (event & VALID), ``and_or_0``
       (reset_n & clear_n), ``or_and_0`` (the next state)
   * - (select 6 & VALID) inverted, for bit 18
     - ``register_select[6]``'s QN, ``VALID``
     - ``spare_003``: ``inv_0`` and ``nand_0``
   * - ``DROP_INFO[18]``, select 6 & VALID & MULTIPLE
     - one input of bit 18's root AND gate
     - ``spare_006_mux_0``: (input & select_valid_n) | (input & MULTIPLE_n)
   * - ``ID[0]``, select 0
     - ``register_select[0]``'s next state, one input of bit 0's root AND
       gate
     - ``spare_003_flop_0`` as a copy of ``register_select[0]``;
       ``spare_017_and_or_0``: input & select0_n

The read multiplexer ends, for each bit, in an AND gate of inverted partial
ORs, an inverter, and the AO32 that holds the read data while
``access_valid`` is 0. A term ORed into a bit is therefore ANDed, inverted,
into one input of that root gate, which keeps the gate and the hold
multiplexer out of the new path. The input chosen is the one with the most
setup slack once its route goes by way of the spare, at 2.5 ps for each um
that the route grows.

Three findings of the first ECO runs (run r23) shaped this.

- An AO21 behind the AO32 of each bit took setup at ``bridge_rdata[0]`` from
  105 ps to 1 ps.
- A 30 um branch on ``drop_valid``'s QN slowed every other field bit of word
  6 by 64 ps, because that weak output starts their read path. Each spare
  input therefore takes the buffered copy of its signal that passes nearest
  the spare.
- A net that gains a branch is routed again whole, and the router then moves
  its wires on M6 and M7. Each spare input therefore takes a copy with no wire
  above M5. The one net of (select 6 & VALID) inverted and every copy of
  ``register_select[0]``'s output have wires on M6 or M7. ``spare_003``
  rebuilds the first from its sources, and its flop takes
  ``register_select[0]``'s next state, whose net lies on M1 to M5, as a
  second register of the same value. The RTL has one register there, and the
  equivalence checks take the copy as a cloned register.

Spare clusters, and why
~~~~~~~~~~~~~~~~~~~~~~~

The drop logic lies at about (155, 14) um in the strip. The clusters in reach
and their flops' clock leaves at SS (run r22) are below. Three of the top's 21
spare flops hang on the early taps of the shard inputs' first stage, two of
them beside the register block.

.. list-table:: Clusters near the register block (run r22)
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Flop's leaf
     - Clock at SS
   * - ``spare_003``
     - (145.2, 10.7)
     - earliest tap 1
     - 284.7 ps
   * - ``spare_011``
     - (165.1, 16.3)
     - early tap 1
     - 303.5 ps
   * - ``spare_006``
     - (185.1, 15.5)
     - strip leaf 40
     - 339.3 ps
   * - ``spare_017``
     - (203.1, 19.3)
     - strip leaf 41
     - 336.9 ps

``drop_valid``'s leaf gives 335.3 ps and ``register_select[0]``'s 338 ps.

- ``MULTIPLE`` takes ``spare_006``, the nearest cluster whose flop hangs on
  an ordinary strip leaf, 31.9 um from ``drop_valid``. On an early tap it
  would be clocked 32 to 51 ps ahead of the registers that feed and read it.
  Its clock pin stays on leaf 40. ``nand_1`` stays free: it abuts the input
  pin of ``rebuffer4439``, whose via stack to M6 the router moved by one
  track when ``nand_1``'s pins were joined.
- The copy of ``register_select[0]`` takes ``spare_003``, 7.1 um from the
  select logic, and stays on its early tap, 53 ps ahead of
  ``register_select[0]``. Its D path, the address compare, keeps 583.6 ps of
  setup at SS, and the lead only adds to its read path's setup and leaves its
  hold at ``bridge_rdata[0]`` at 112.3 ps at FF.
- ``spare_017`` lies on the route from bit 0's chosen root input to the root,
  and ``spare_006`` on that of bit 18.
- Left near the register block: ``spare_011`` whole (its flop on an early
  tap), ``spare_017`` but its AO21 (its flop on strip leaf 41, the only free
  flop there on an ordinary leaf), the rest of ``spare_003`` and
  ``spare_006``'s ``nand_0``, ``nand_1``, ``nor_0``, ``buf_0`` and ``xor_0``.

Scan and reset
~~~~~~~~~~~~~~

``MULTIPLE`` takes a synchronous reset from ``reset_n``, as every register of
the block does. The copy of ``register_select[0]`` has no reset, as its
original has none. Each new flop joins the core_clk chain at the hop that
passes nearest it between two ungated flops clocked within 10 ps of its own
leaf, and takes the first flop's scan enable. In a first run the nearest hop
to ``spare_006_flop_0``, between two early-tap flops of the input buffer,
missed shift hold at its SI by 9 ps at FF. ``MULTIPLE`` joins chain 37
between ``u_front_end.plan_count[1]`` and ``plan_count[0]`` (19.1 um), and
the copy joins chain 33 between ``u_in_skid.second_data[348]`` and
``second_data[342]`` (2.5 um), both on its own early tap. Each chain grows
from 1,186 to 1,187 flops, so its scan output now leaves complemented against
release 2.0. The hop's wire and any hold buffers on it feed the new flop, and
its QN the hop's second flop. The ECO stage writes the new chain table, and
the shift simulation runs on it.

Routing
~~~~~~~

The ECO stage joins the spares' pins in the database, takes the wires off
each net that lost a pin, keeps those of nets that only gained one, and
routes the changed nets with the global router's incremental mode, limited to
M2 to M4, and the detailed router. A detailed router limited to M5 reads
every wire above as a violation (216,000 of them), so its layers are left as
they are and the choice of nets keeps it below M6. No cell is added,
removed, moved or resized, which the stage checks against the start before
it writes the database. M6 (with the top's reserved third over the
partitions), M7, M8 and M9 and the vias V5 to V9 stay as they are, and
sign-off's frozen check holds them to release 2.0's routed top.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

From the ECO stage's own view (extracted in the stage, slow corner with the
derates for setup, fast for hold). Sign-off gives the top +71.9 ps of setup
and +3.1 ps of hold, as in release 2.0 (runs r23 and r24).

.. list-table:: New paths in the ECO stage
   :header-rows: 1

   * - Endpoint or pin
     - Setup at SS
     - Hold at FF
   * - ``spare_006_flop_0`` D
     - 325.8 ps
     - 56.9 ps
   * - ``spare_006_flop_0`` SI, and the next flop's SI
     - 809.7 ps, 809.3 ps
     - 36.2 ps, 37.4 ps
   * - ``spare_003_flop_0`` D
     - 583.6 ps
     - 92.9 ps
   * - ``spare_003_flop_0`` SI, and the next flop's SI
     - 845.3 ps, 725.9 ps
     - 17.4 ps, 60.3 ps
   * - through the new term of bit 18 (from ``MULTIPLE``)
     - 242.1 ps
     - 125.1 ps
   * - through the new term of bit 0 (from the copy)
     - 135.9 ps
     - 112.3 ps
   * - ``bridge_rdata[18]`` D (release 2.0: 107.3 ps, 61.6 ps)
     - 106.3 ps
     - 61.6 ps
   * - ``bridge_rdata[0]`` D (release 2.0: 105.1 ps, 44.4 ps)
     - 105.4 ps
     - 44.4 ps
   * - whole top
     - 62.8 ps
     - 5.6 ps

Targets
~~~~~~~

.. list-table:: Release 2.1 targets
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
     - Run r24
   * - ``gec_slice``, ``gec_top`` (release 2.0) and ``gec_top_eco2``
     - SIGNOFF PASS; ``--release`` PASS on ``gec_slice`` and ``gec_top_eco2``
     - the requirements
     - all three; both release bars
   * - ECO
     - no cell added, removed, moved or resized; frozen ``base_layers``,
       ``clock_tree``, ``pins``, ``pin_order``, ``outline``, ``ports`` and
       the layers M6 to M9 with V5 to V9; at most 150 nets rerouted
     - a metal-only change; 150 is about five times the 26 nets whose pins
       change, for the neighbours that the detailed router moves
     - 0, 0, 0, 0; frozen passes; 30 nets
   * - Patched RTL
     - equal to the ECO'd netlist by sign-off and by the equivalence
       checker, which fails on release 2.0's RTL
     - Patch
     - sign-off's equiv and rtl pass; the checker gives no answer (listed
       miss) and finds release 2.0's RTL not equivalent (r23)
   * - Partition
     - byte for byte release 2.0's in all eight sites
     - the requirements
     - equal (GDS dates aside)
   * - ``MULTIPLE`` and ``ID``
     - every case of the review and the interface note passes on RTL and
       netlists
     - interface note
     - pass
   * - Scan
     - both new flops on a chain, and the shift simulation through every
       chain on the new table, which fails on release 2.0's
     - Scan and reset
     - chains 33 and 37 at 1,187; 40 chains shift
   * - ``make sim-mac3``
     - every run passes, and ``signoff/pending`` is empty
     - Release 2.0's listed miss
     - 12 of 12; ``signoff/pending`` holds the checker's row
   * - Every target of release 2.0
     - as in Release 2.0, Targets, on the ECO'd top and flat
     - releases 1.0 to 2.0
     - met (README)

A target missed after three different, well-founded attempts stays in
``signoff/pending`` with its best figure and cause, and the release goes on.

The files that this section names (``eco/``, ``flow/gec_top_eco2/`` and
``signoff/gec_top_eco2.toml``) stand at release 2.1's commit. Release 3.0
folds the patch into the sources and leaves the ECO stage out.

Release 3.0
-----------

Release 3.0 is a 1.2 GHz speed grade of both levels, with release 2.1's
function written into the RTL. One layout for each level is signed off at
both grades, in release 2.1's partition and top outlines and with the top's
pins and bumps where release 2.1 has them, so that the grade takes the same
place in the chip. Scan shift (100 MHz) and every I/O budget stay as they
are, because the I/O budgets stand for delays outside the block, which a
faster core does not shorten.

Grade
~~~~~

The testbench runs ``hclk`` at twice the core period and resolves 1 ps, and
sign-off judges power on that activity with no clock faster than its
constraint. The grade is therefore built and timed at 832 ps (1.202 GHz),
whose half period is a whole 416 ps, with ``hclk`` at exactly twice that,
1,664 ps (601 MHz), above the fabric's 500 MHz. At 833.3 ps the core's half
period would round to 417 ps and ``hclk``'s stay at 833 ps, so the two clocks
would drift 2 ps in each ``hclk`` cycle. The AHB budgets stay at 1.0 and
0.9 ns, which leaves 604 and 704 ps inside the block with the 60 ps of
uncertainty.

.. list-table:: Clocks of the two grades (``func``)
   :header-rows: 1

   * - Clock
     - 1.2 GHz grade
     - 1.0 GHz grade
   * - ``core_clk``
     - 832 ps
     - 1,000 ps
   * - ``hclk``
     - 1,664 ps
     - 2,000 ps
   * - Crossings and resets (``set_max_delay``)
     - 832 ps
     - 1,000 ps

Each level has one SDC, which takes the grade from ``GRADE`` (1200 unless
set). The flow builds at 1.2 GHz. The sign-off configurations
``gec_slice_1200`` and ``gec_top_1200`` hold the 1.2 GHz limits and design
descriptions, and ``gec_slice`` and ``gec_top`` judge the same databases at
1.0 GHz. What both grades share (files, budgets, macros, crossings, faults)
is in ``signoff/gec_slice.common.toml`` and ``signoff/gec_top.common.toml``.

Fold
~~~~

``rtl/``, ``model/`` and ``tb/`` hold release 2.1's patches, so ``tb/``
equals release 2.1's testbench and the ID stays 0x4745_4303. ``make
fold-equivalence`` proves the RTL equal to release 2.1's patched RTL, taken
from release 2.1's commit, and ``FOLD_FAULT=1`` runs the same proof against
release 2.0's RTL, which must fail. The proof takes the fold's RTL from the
fold's commit (e0f1d35). Later RTL changes for timing are proved against the
fold by the equivalence checker, or, where registers differ, by the locked
bench and its mutants.

Release 2.1 at 832 ps
~~~~~~~~~~~~~~~~~~~~~

Before any change we timed release 2.1's routed layouts (run r24's build) at
832 ps with sign-off's own extraction and, for the top, sorted every failing
endpoint into the classes below (``flow/checks/path_classes.tcl`` and
``scripts/path_classes.py``, run r25).

- The partition meets 832 ps as it stands: setup +18.6 ps and hold +4.4 ps.
- Flat timing of the top with its eight partitions reads -105.2 ps at SS,
  and hold is met (+25.6 ps at SS and +5.6 ps at FF).
- Every partition port keeps its budget at 832 ps in all eight sites. The
  top takes at most 379.3 ps of the 450 ps input budget (``cmd_word`` of
  ``u_slice5``, far row) and keeps at least 35.6 ps over the minima at FF.
- The AHB side meets its budgets at 1,664 ps with 193.9 ps to spare, and the
  crossings meet their 832 ps bound with 505 ps to spare.

.. list-table:: The top's failing endpoints at 832 ps, SS (run r25)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Cause
   * - Register block into the repair sequencer
     - 8
     - -96.2
     - logic depth from ``repair_mask`` to the plan rows
   * - Register read
     - 18
     - -84.4
     - read multiplexer from the word selects
   * - Input buffer to the broadcast registers
     - 105
     - -84.2
     - command decode across the strip
   * - Shard inputs, first stage
     - 48
     - -82.1
     - the reserved-bit decode behind the pins, on early taps 62 ps ahead
   * - Output ports
     - 11
     - -80.6
     - RVT output registers and drivers
   * - Clock-gate enables
     - 20
     - -66.7
     - ``m_axis_tready`` into the output buffer's gates
   * - Accept and pop into the input buffer
     - 948
     - -64.6
     - slot state to the head entry's select, onto early taps
   * - Command bus into the broadcast registers
     - 39
     - -56.4
     - plan fields across the strip
   * - ``m_axis_tready`` into registers
     - 8
     - -49.2
     - the ready's fan-out across the strip
   * - Front end and output model
     - 24
     - -32.9
     - counters and the credit model
   * - Reset fan-out
     - 15
     - -6.3
     - the synchronized reset to the tables
   * - All
     - 1,244
     - -96.2
     - total -20.1 ns

The layout was repaired only as far as 1.0 GHz needed, with flops and most
logic in RVT. The fix is therefore first of all to build both levels at
832 ps, so that synthesis maps for it and every repair works to it.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

One set of absolute delays serves both grades and all eight sites. It is
release 2.1's, because the floorplan, the pins and the strip are unchanged
and the measurement above leaves every port within it at 832 ps. Hold does
not move with the period, so the minima stay as released.

.. list-table:: Partition port budgets, both grades
   :header-rows: 1

   * - Ports
     - Minimum
     - Maximum
     - Inside the partition at 832 ps
   * - ``cmd_valid``, ``cmd_word``, ``in_data``, ``core_rst_n``, ``out_ready``
     - -20 ps
     - 450 ps
     - 352 ps with the 30 ps uncertainty
   * - ``out_data``, ``out_valid``
     - -50 ps
     - 420 ps
     - 382 ps
   * - Scan ports (``func``)
     - 0 ps
     - 500 ps
     - as before

The maxima come from the far row's outer columns at SS and the minima from
the near row's inner columns at FF, as for release 1.0 (integration notes).

Fixes by class
~~~~~~~~~~~~~~

The trials are judged at global routing on the top with release 2.1's
routed partition views (run r26).

- Both levels are synthesized and repaired at 832 ps. On the top this alone
  closed every class but the output buffer's and one shard input, which were
  17 endpoints at -110.2 ps.
- The output buffer's clock gates took ``m_axis_tready`` in the same cycle.
  A gate's clock pin sits 124 ps ahead of its registers, at the root of the
  gated branch, and its enable has a setup time of 57 to 67 ps in RVT, so
  the ready had 110 ps less than the 302 ps that its budget leaves. The
  output words and the output tag now load on a data enable, with the ready
  selecting last between the word to hold and the word to take. The second
  entries and the second tag keep their clock gates and load on every take:
  they are read only once ``second_valid`` is set, which happens only where
  the take found the output entry full, so the ports see release 2.1's
  behaviour in every cycle. The ready then reaches 1,024 register inputs
  across the strip, and 780 of them missed by up to 28.1 ps in the first
  trial. The second entries differ from release 2.1's while they are
  invalid, so the checker gives no answer against the fold (exit 2), and
  the bench and its mutants cover the change.
- The ready's fan-out was the one class left: 456 endpoints at -14.7 ps on
  the routed top. Its paths and the output paths leave the same registers,
  and both have 302 ps, so time moves between them with the registers'
  clock (design review, T2). Most lanes' output paths kept 20 to 70 ps. The
  ECO stage on the routed top therefore puts the output words whose output
  path keeps less than 40 ps on the SLVT twin of their flop, and gives each
  clock leaf whose words miss setup from the ready delay buffers ahead of
  its driver (``BUFx2_ASAP7_75t_L``, about 12 ps each at SS), as many as the
  miss needs plus 3 ps and as the words' output paths can pay for down to
  3 ps. The routed top then read +2.9 ps (run r26). The delayed words lie
  up to 48 ps after the strip's mean, beyond sign-off's 41.6 ps for port
  registers at 832 ps, so they stand as clocked apart by design
  (``[[timing.offset]]``), as the first stage does, and so is the output
  tag, whose registers share some of their leaves. A ready margin of 20 ps
  took the top to 1,275 hold buffers, against 1,036, and broke the
  partitions' output hold budget on the delayed words.
- The first-stage registers that decode more than eight input ports (the
  malformed flag over the 17 reserved bits, four registers) stay on the
  strip taps, where the decode has the early lead's 62 ps more. Their own
  depth covers their hold.
- Flat timing counts the top's port budgets from the strip's mean, as the
  top's sign-off and the chip do (Clock tree, below). Read flat, the
  constraints' helper takes the mean over every register, the partitions'
  included, which lies 10 to 15 ps later and took that much from every
  input of the top.

Vt plan
~~~~~~~

Synthesis and every repair choose among RVT, LVT and SLVT. The scan swap
puts in RVT scan flops, and repair moves a flop to a faster one where its
path needs it. The trees keep their cells: SLVT trunks at both levels, SLVT
leaves at the top and LVT leaves in the partition. We count SLVT
cells at each level with the floorplan rules check, against 35%, and the
repair's leakage is judged by sign-off's power at both grades.

Power grid
~~~~~~~~~~

The bump plan does not change. The partition's drop scales with its current
from 0.50% at 1.0 GHz, and the rebuilt partition reads 0.664% at 1.2 GHz
with each SRAM at 2.4 mW, within its 0.75% share. The top's 1.86% at 1.0 GHz
scales to 2.25% at 1.21 times release 2.1's power, which is about what the
faster grade draws, so the top's share of 2.25% leaves no margin with the
same grid. The top's M8 straps, which carry no signals, are widened from
2.0 to 3.0 um at the same pitch if sign-off's drop at 1.2 GHz exceeds
2.15%. The M9 straps, whose shapes are the top's supply pins, stay as they
are.

Clock tree
~~~~~~~~~~

The structure of Clocking is kept. The strip's delay line and its early
taps keep their stages, so the first stage stays about 62 ps ahead of the
strip's mean at SS, which is 7.5% of the period, and stays listed as
clocked apart for hold (design review, T1). The chip balances its clock
to the block's insertion delay, so the strip's mean ``core_clk`` arrival
from the pin must stay within 10 ps of release 2.1's (303.3 ps at SS and
203.3 ps at FF, flat timing of run r22), and the AHB registers' mean
``hclk`` arrival within 10 ps of release 2.1's (94.8 ps at SS and 55.2 ps
at FF, measured on release 2.1's routed top in run r26).

- The output words' leaf delays bring the strip's mean from 299.0 to
  304.6 ps at SS and to 203.9 ps at FF.
- The fabric clock's tree came out shallower than release 2.1's, at 69.6 ps
  at SS. The ECO stage puts delay buffers (``BUFx4_ASAP7_75t_SL``) at the
  root of the ``hclk`` tree until its mean is within half a step of 94.8 ps:
  one buffer added 21.5 ps, to 90.5 ps at SS and 52.9 ps at FF.
- ``make clock-figures-gec_top`` holds all four figures to their windows on
  flat timing, and fails with ``CLOCK_FAULT=1``.

Hold
~~~~

Hold does not move with the period, but the faster cells that repair puts
in shorten the early paths. Hold is repaired at SS and FF at both levels as
before, and the hold buffers are held to at most 700 in the partition and
1,036 at the top.

Spares
~~~~~~

The spare cells keep release 2.0's scheme and bars at both levels. A spare
flop must hang on an ungated leaf of its level's tree, and at the top on none
of the early taps, so that a fix that joins it is clocked as the strip's
ordinary registers are. ``make spare-leaves-gec_slice`` and
``spare-leaves-gec_top`` trace each spare flop's clock back to the port. The
spare flop step at the tree takes the nearest ungated leaf whatever tap
feeds it, so at the top the ECO stage moves each spare flop that landed on
an early tap's leaf to the nearest leaf of ``core_clk`` whose way back to
the port passes buffers alone and no early tap (release 3.1).

Pins
~~~~

The top's pins are placed from a list written from release 2.1's final DEF
(``flow/gec_top/release_2_1_pins.txt``, by ``flow/checks/top_pins.py``)
rather than by the pin placer, whose positions within each stretch follow
the netlist. ``make top-pins-gec_top`` compares the outline, every pin's
layer, shape and order, the supply straps and the bump table of the final
layout with that list, and fails with ``TOP_PINS_FAULT=1``, which moves one
pin. The partition keeps its outline, its 53% starting utilization and its
pins.

Targets
~~~~~~~

.. list-table:: Release 3.0 targets
   :header-rows: 1

   * - Figure
     - Bound
   * - ``gec_slice_1200`` and ``gec_top_1200``
     - SIGNOFF PASS, and ``--release`` PASS
   * - ``gec_slice`` and ``gec_top`` on the same databases
     - SIGNOFF PASS
   * - Setup at SS with 5% OCV and 30 ps
     - met at 832 ps at both levels and flat
   * - Hold at SS and FF
     - met at both levels and flat, both modes, both grades
   * - Partition port budgets
     - one set for both grades, met flat at both in all eight sites
   * - Static IR drop, 1.2 GHz activity, SRAMs at 2.4 mW
     - partition at most 0.75%, top at most 2.25%
   * - SLVT
     - at most 35% of cells at each level
   * - Power, sustained workload
     - at 1.2 GHz at most 32.8 and 282.4 mW; at 1.0 GHz at most 27.7 and
       239.0 mW
   * - Cell area
     - at most 3,073 and 5,902 um2
   * - Hold buffers
     - at most 700 and 1,036
   * - Outline, pins and insertion
     - die areas as before; top pins and bumps equal release 2.1's; strip
       mean ``core_clk`` and AHB mean ``hclk`` arrival within 10 ps of
       release 2.1's at SS and FF; channels at most 12 um; partition
       utilization at start 53%
   * - Spares
     - release 2.0's bars at both levels; every spare flop on an ungated
       leaf, none on the early taps
   * - Clock figures
     - SRAM clock pins at most 60 ps at TT; port registers within 30 ps of
       the mean, but for those clocked apart by design (the first stage and
       the delayed output words); partition offsets within +/-20 ps
   * - Throughput and latency
     - 1,000 and 1,000 beats per 1,000 cycles; close latency 6 cycles
   * - Coverage, mutants, scan, DRC, LVS, equivalence
     - as release 2.1, at both levels; the equivalence checker on each
       level's netlist against the folded RTL

The bench runs the fabric clock at half the core clock, so the ratio of
2.4 between 1.2 GHz and 500 MHz is not simulated. The release run is r27,
and the README gives each target's result.

A target missed after three different, well-founded attempts stays in
``signoff/pending`` with its best figure and cause, and the release goes on.


Release 3.1
-----------

Release 3.1 fixes three faults of release 3.0's top RTL, each of which lost
or corrupted data on legal input, and restores the top's port-register
clock check. The partition is release 3.0's: its sources and scripts are
unchanged, and it is rebuilt from them. The top is laid out anew by the same
flow, and both levels are signed off again at both grades.

Fixes
~~~~~

- A ``CONFIG`` write that acted at the core edge at which a beat opened a
  slot was taken, while the beat used the old P, so the stripe was folded
  with the new P over banks that the beat never wrote. The front end now
  gives the slot that leaves IDLE at that edge, and the write is refused
  with it (interface note, Registers).
- A write whose data phase the fabric reset cut took the data of a master
  in reset, since the synchronized reset lags the pin by two edges. A
  write's request now rises two edges after its data are taken, once the
  synchronized reset covers that edge.
- After a fabric reset the slave answered OKAY for data phases that it had
  never carried out. It now follows the bus through its reset, answers a
  data phase that the reset cut with ERROR, and carries out one that the bus
  took after ``hresetn`` rose (interface note, Clocks and resets).

Each fix has a bench run that fails on release 3.0's RTL (config_race,
reset_write_data, reset_bus), and a fault in sign-off that puts the fault
back and must be caught. The bench's design description holds twelve runs,
the most that sign-off allows, so the three runs are a second bench of the
same testbench. The review of the changed plan is U1 to U12 in the design
review.

Port registers clocked apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds the top's port registers within 5% of the period of the
strip's mean arrival, except those listed as clocked apart. The list names
only registers that the clock-tree script or the ECO stage puts on clock
paths of their own:

- the first-stage registers of the input buffer on the early taps, by name,
  without ``s_axis_tready``'s register and the four that decode more than
  ``FIRST_STAGE_DECODE_PORTS`` inputs, which stay on the strip tap;
- the output words and output tag registers on the leaves that the ECO stage
  delays, from the list that the stage writes (``signoff/gec_top.offsets.toml``,
  compared with the built one by sign-off). The tag registers' own slacks now
  count in that choice, so a tag register is delayed only as far as its own
  output path pays for.

Layout of the top
~~~~~~~~~~~~~~~~~

The top is placed, clocked and routed as in release 3.0, with four changes
that the new layout needed (runs r28 and r30):

- The register read multiplexer's cells are legalized with one site more on
  each side, since global routing came out one track over in the register
  block.
- An input port whose pin meets logic after placement gets a buffer before
  the first timing repair, which sign-off's electrical check wants, and the
  buffer is kept. ``m_axis_tready`` was such a port.
- The ECO stage gives each column's delay line one more stage where the
  partitions trail the strip by more than 19 ps at SS, since a layout that
  needs few delayed output leaves keeps the strip early.
- The ECO stage moves each spare flop that the tree's stage hung on a leaf
  of the early taps to the nearest strip leaf, with incremental routing: 13
  of the 22 on this layout. Done at the tree's stage, the move changed every
  later repair and left the ready's fan-out 1.3 ps of setup (run r30, trial
  a).

Targets
~~~~~~~

Every target of release 3.0 holds at both grades, the port-register figure
now over every register not listed as clocked apart.
