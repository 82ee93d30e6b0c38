r02 and r03: partition placement and its outline
================================================

The first placement used an outline of 89.64 x 103.14 um. The two SRAM tiers
(67.2 um) then filled the northern two thirds, and 53% utilization fixed the
width. Setup at SS with ideal clocks met by 188.6 ps. The nearest paths were
``out_ready`` to the FIFO read pointer (logic after the 450 ps input budget),
the coefficient powers to the MAC product registers (fan-out to 16 lanes over
40 um) and the row compare.

That outline is taller than wide. Four columns and two rows of it, with 10 um
channels and the 35 um strip, give a top of about 400 x 255 um, which cannot
be the specification's 2:1 outline without side margins of some 57 um. The
outline was therefore changed to 104.76 x 89.1 um, which is 15.7 um wider
than tall, and the SRAM tiers now fill the northern three quarters.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Outline (um)
     - 89.64 x 103.14
     - 104.76 x 89.1
   * - Channel width (um)
     - 27.0
     - 34.6
   * - Starting utilization
     - 0.534
     - 0.529
   * - Worst setup slack (ps)
     - +188.6
     - +178.3
   * - Worst hold slack (ps)
     - +1.5
     - +0.4

In r03 the worst paths are the MAC product registers of column 2. The
floorplan and scan rules script passes (utilization, SRAM region, channels,
keep-outs, pins, layers, M6 reservation, SLVT share, four chains of 824 flops).
The rules script was seen to fail on a copy with one SRAM turned the wrong
way, on one with a scan link removed and on one with an M6 band deleted.
