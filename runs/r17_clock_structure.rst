r17: planned clock structure
============================

Release 1.1 left both clock trees to the tree builder with a skew bound and
nothing else. The partition's registers sat 250 to 293 ps behind its pin,
the strip's mean arrival was 458.5 ps at SS, and ``u_slice0`` lay 23.5 ps
behind the strip. These runs built the trunks of the specification's
Clocking section step by step, each judged at the tree step and at global
route with the clock arrivals read, in a scratch copy of the build on
8 threads. Each took the partition to GDS in about 5 minutes and the top in
about 3, with flat timing.

Why the old trees were deep
---------------------------

The tree builder picks its cells from the first threshold that the flow
names, RVT, and built 5 to 6 levels in the partition and 10 to 13 in the
top (run r16):

.. code-block:: text

   gec_slice r16: lvl0 BUFx12_R, lvl1 BUFx16f_R/BUFx24_R, lvl2-5 BUFx2..BUFx24_R
                  and 23 ICGx1_R, registers at level 5 (352) and 6 (2,944)
   gec_top   r16: registers at levels 10 to 13, partitions at levels 4 and 5
   gec_slice r16: register arrival 171.4 to 291.6 ps at SS, mean 273.2 (driven pin)
   gec_top   r16: strip arrival 441.7 to 471.5 ps at SS, mean 458.5

Partition
---------

- r17a: root at the pin and a tap at the centroid of each region's sinks
  (south band, west channel, east channel), with SLVT leaves, and one call
  of the tree builder on the tap nets and the 23 gate nets together. The
  tree builder builds listed nets alone, so the gated registers (73 to 109 ps
  behind their gate) and the ungated ones (25 to 43 ps behind their tap)
  were 155 ps apart.
- r17b: the gate nets first, then the tap nets. A gate's clock pin then
  carries its leaves' latency and the ungated registers are delayed to meet
  it: registers 79.5 ps apart, mean 179 ps at SS, but the taps 97 to 146 ps
  apart.
- r17c: a third call on the trunk net, which put a ``BUFx8`` ahead of the
  south and east taps. Registers 65 ps apart with derates, mean 172.7 ps at
  the tree step. Routed, the partition had +196.6 ps setup, 459 hold buffers
  against 664 in r16, and a mean insertion delay of 164 to 185 ps from 10 to
  160 ps of pin slew at SS.

Timing repair sized all 23 of the RTL's gates (``ICGx1_R``) up to SLVT gates
of the same function and more drive (``ICGx5p33DC``, ``ICGx6p67DC``,
``ICGx8DC``).

Top
---

- r17d: root, two branches and four column taps along the strip, every sink
  on its column tap's net, and the tree builder on the four column nets. It
  did not balance the partition pins against the strip: pins at 175 to
  189 ps, strip mean 315 ps, so each partition's mean (pin plus about
  170 ps) came 32 to 45 ps behind the strip.
- r17e: partition pins alone on the column taps, the strip's sinks on a strip
  tap beside each, double width and spacing on the trunk: pins 127 to 142 ps,
  strip 285.5 ps, partitions 14 to 28 ps behind.
- r17f: a driver for each near pin, a delay stage ahead of each strip tap,
  the strip tap at its sinks' centroid. Pins 140 to 143 ps at SS, and the
  offsets -8.2 to -1.2 ps at SS and +1.1 to +10.0 ps at FF in flat timing.
  Flat timing failed the output minimum budget of the near partitions by up
  to 11.5 ps at SS: the output buffer's lane gates sat by the ready logic in
  the middle, and the lanes of columns 0 and 1 were clocked late through
  up to 200 um of gate net.
- r17g: every clock gate moved to its registers' centroid before the tree.
  The strip's mean fell to 274 ps, so the partitions came 33 to 41 ps behind.
  Output minimum margins rose to +71 ps.
- r17h: two delay stages: partitions 22 to 27 ps behind at SS, 20 to 29 ps
  at FF.
- r17i: four delay stages: offsets -4.5 to -1.3 ps at SS and +2.8 to +9.2 ps
  at FF, strip mean 315.3 ps, every partition port within its budget, 2,047
  hold buffers.

.. code-block:: text

   r17i flat, func: strip 315.3 / 213.6 ps (SS / FF)
   PASS  partition mean insertion delay from its pin at SS: 164.0 to 171.5 ps (u_slice3), bound 220 ps
   PASS  strip registers' mean clock arrival at SS: 315.3 ps, bound 400 ps
   PASS  partition mean less strip mean at SS: -4.5 to -1.3 ps (worst u_slice2), bound +/-20 ps
   PASS  partition mean less strip mean at FF: +2.8 to +9.2 ps (worst u_slice5), bound +/-20 ps
   PASS  every partition port meets its budget and has flat slack in all eight sites

Scripts and budget views
------------------------

- r17j: the trunks as committed (``flow/gec_slice/cts_pre.tcl``,
  ``flow/gec_top/cts_pre.tcl``), and the top's back end on the partition's
  budget view from placement on. Both levels to GDS and flat timing, then
  sign-off's timing alone (``signoff run --only slack``) on both. The top
  passed with +1.45 ps of hold. The partition failed hold by 3.0 ps at FF on
  8 port inputs (``cmd_word[32]`` to ``stage1_coef[19]``).

Hold margins
------------

``make hold-gap-gec_slice`` and ``make hold-gap-gec_top`` compare the flow's
hold slack of every endpoint within 10 ps of the margin with sign-off's, at
both corners. At SS no endpoint of either level lies within 10 ps of its
margin, so only FF is compared.

.. list-table:: Hold gap, sign-off less the flow's view, at FF (ps)
   :header-rows: 1

   * - Layout
     - Endpoints
     - Min
     - 5%
     - Median
     - 95%
     - Max
     - Margin asked
   * - r16 partition (ECO at 2)
     - 365
     - -2.90
     - -1.89
     - 0.49
     - 18.03
     - 18.57
     - 3.0
   * - r16 top (ECO at 4)
     - 1,678
     - -3.58
     - -1.11
     - 0.63
     - 8.11
     - 10.02
     - 4.0
   * - r17j partition (ECO at 2)
     - 353
     - -6.17
     - -4.90
     - 0.68
     - 18.75
     - 19.38
     - 6.5
   * - r17j top (ECO at 4)
     - 1,489
     - -4.40
     - -2.11
     - 8.74
     - 18.43
     - 24.88
     - 4.5
   * - r17l partition (ECO at 6.5)
     - 362
     - -5.81
     - -4.74
     - 0.58
     - 18.57
     - 19.07
     - 6.0
   * - r17m top (ECO at 4.5)
     - 1,797
     - -6.24
     - 1.14
     - 9.60
     - 17.83
     - 22.22
     - 6.5
   * - r17n top (ECO at 6.5)
     - 1,922
     - -6.24
     - 0.40
     - 9.58
     - 17.87
     - 22.22
     - 6.5

The partition's gap sits in two groups: the port inputs into the
``stage1`` registers and the bank 3 forwarding words, 3 to 6 ps worse at
sign-off, and the rest within 1 ps. Both corners are loaded in the flow's
sessions, so the register that stands for the mean at FF is not the one that
sign-off picks. The top's worst are three scan hops into the input buffer
(``u_in_skid.head_data[157]`` and two more), 12 ps at the flow and 5.6 to
6.1 ps at sign-off.

- r17k: the partition's stages at 7.5 ps (ECO 6.5 plus 1 ps) and its ECO at
  6.5 ps. Detailed routing left 588 violations over ``u_bank0.u_sram_high``,
  twice, with the same result from a fresh placement: the stages' hold
  buffers crowd the SRAM's pin edge.
- r17l: the partition's stages back at 3 ps with the ECO at 6.5 ps: routed
  clean, hold +6.7 ps at the ECO, 561 hold buffers. The top's stages at
  4.5 ps left one gcell edge one track over its capacity after global
  routing, and the flow stopped before detailed routing.
- r17m: the top's stages at 4 ps and its ECO at 4.5 ps: 2,420 hold buffers.
  Sign-off's timing passed both levels, the partition of r17l with
  +141.1 ps setup and +2.98 ps hold and the top with +106.0 ps and +5.57 ps. The top's gap then asked for
  6.5 ps.
- r17n: the top's ECO at 6.5 ps: 2,592 hold buffers, sign-off hold
  +5.58 ps, and the gap asks for no more than the margin.

.. code-block:: text

   r17l  gec_slice  figures: period_ns=1 setup_slack_ns=0.14106 hold_slack_ns=0.002979
   r17n  gec_top    figures: period_ns=1 setup_slack_ns=0.10596 hold_slack_ns=0.005575

Result
------

.. list-table:: Before and after, r16 against the last development runs
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - Partition cells from the pin to a register
     - 5 to 6, RVT
     - 6 to 8, SLVT (root, trunk balance, tap, tap level, gate, leaves)
   * - Top cells from the pin to a strip register / partition pin
     - 10 to 13 / 4 to 5, RVT
     - 11 to 13 / 3 to 4, SLVT buffers (root, branch, column tap, four delay
       stages, strip tap, tap level, gate, leaves) and RVT gates
   * - Partition mean insertion at SS, 10 to 160 ps pin slew
     - 249.7 to 293.0 ps
     - 164.7 to 185.5 ps
   * - Strip mean arrival at SS / FF
     - 458.5 / 250.8 ps
     - 312.8 / 210.3 ps (r17n)
   * - Partition offsets at SS / FF
     - -6.7 to +23.5 / -3.6 to +14.7 ps
     - -6.0 to -3.1 / +2.6 to +9.4 ps (r17n)
   * - Hold buffers, partition / top
     - 664 / 3,114
     - 561 (r17l) / 2,592 (r17n)
   * - Placed cells, partition / top
     - 16,731 / 32,901
     - 16,622 / 31,758

What was not run: sign-off's other checks (DRC, LVS, power, IR drop,
clocks, electrical), which the release run makes (r18).
