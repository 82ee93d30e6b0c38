r01: first synthesis and the MAC array size
===========================================

Both levels were synthesized at SS with the RVT, LVT and SLVT libraries, the
SRAM view last, a 1.0 ns clock and registers kept as written. The partition
was built for both sizes of the MAC array.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Registers
     - Area (um2)
   * - ``gec_slice``, ``MAC_COLUMNS`` = 4
     - 13,950
     - 3,296
     - 4,388
   * - ``gec_slice``, ``MAC_COLUMNS`` = 3
     - 12,322
     - 3,168
     - 4,171
   * - ``gec_top`` own logic, partitions as boxes
     - 23,133
     - 8,344
     - 41,865 (with the partitions' area)

The areas include 2,202 um2 of SRAM in each partition.

Four columns come nearest the planned 26,000 cells, so ``MAC_COLUMNS`` stays at
4 and the four-parity code runs at full rate. The partition is about half the
plan's estimate: the 64 multipliers take about 98 cells each, because the
coefficient's eight shifted powers are formed once per column and shared by
the 16 lanes. No logic was added to reach the estimate.

The top's own logic is over its estimate of 14,000 cells. Its registers come
from the architecture: two buffers of 1,056 bits, eight broadcast copies of
177 bits, the output tag path and 248 table bytes. About 6,300 cells are
inverters, because the scan-ready flops offer only an inverted output and
registers keep their polarity. The locked size limit of the top is 28,000
cells, which this count meets.
