Golconda-EC interface
=====================

Golconda-EC accumulates Pyramid-code parities over GF(2^8) for up to eight open
stripes, and emits them when a stripe closes. It also rebuilds lost shards from
the survivors with decode coefficients that firmware loads. This note gives what
is seen at the ports and in the registers, with enough detail to verify the
engine from outside.

Arithmetic
----------

Every byte is an element of GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D). Addition is XOR. A coefficient multiplies
each of the 128 bytes of a beat on its own, so byte j of a result depends only
on byte j of the inputs.

A stripe has up to 16 data shards D0 to D15 in four local groups. Group g holds
D(4g) to D(4g+3). The code has P parity rows (P is 1 to 4, from ``CONFIG``),
and parity row p of the encode table gives coefficients E[p][i]. For each 128-byte
column of a stripe the engine computes

- the local parity L(g) = sum over i in group g of E[0][i] x D(i), for g = 0 to 3;
- the global parity G(p) = sum over all i of E[p][i] x D(i), for p = 1 to P - 1.

So a close emits 4 + (P - 1) parity beats for each column. Shard indices on the
streams are 0 to 15 for data, 16 to 19 for L0 to L3 and 20 to 22 for G1 to G3.

Clocks and resets
-----------------

Release 3.0 is a 1.2 GHz grade of the same engine. Every port, register and
outcome below holds cycle for cycle at both grades; only the core period
changes (specification, Release 3.0, run r27).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz, or 1.2 GHz (832 ps) in release 3.0's grade.
       Both streams and all registers run on it.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks.
   * - ``hclk``
     - in
     - Fabric clock for the AHB-Lite port, 500 MHz or any lower frequency,
       asynchronous to ``core_clk``.
       The 1.2 GHz grade is timed with ``hclk`` at up to 601 MHz.
   * - ``hresetn``
     - in
     - Fabric reset, active low, asynchronous to both clocks.

Each reset is taken into its own clock domain by a two-stage synchronizer.
The synchronized reset follows the pin on the second edge of its clock, and
the registers behind it take their reset values on the third, so the logic is
in reset from the third edge after the pin falls until the third edge after it
rises. The minimum pulse widths cover both synchronizers and the handshake
between the domains. Where a pin changes within the setup and hold window of
an edge, that edge may take it either way, and the outcome stated for either
neighbouring edge is allowed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 8 ``hclk`` cycles, whichever is longer
       (16 ns at 1.0 GHz and 500 MHz)
     - Both streams, the command front end, the slices' pipelines and FIFOs,
       every register and coefficient table, every slot state and the fresh
       bits. SRAM contents are kept, and every row is marked fresh.
   * - ``hresetn``
     - 16 ``hclk`` cycles and 8 ``core_clk`` cycles, whichever is longer
       (32 ns at 500 MHz)
     - The AHB-Lite slave and the request side of the register bridge only.

Behaviour of each reset on its own:

- While the core is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are low,
  so neither stream transfers a beat. Both are low from the third
  ``core_clk`` edge after ``core_rst_n`` falls, and a transfer may still take
  place on the first three edges. ``s_axis_tready`` rises on the third edge after
  ``core_rst_n`` rises. A beat offered from the first cycle after the reset is
  accepted once ``s_axis_tready`` is high, and is processed normally. Beats in
  flight when the reset began, and any accepted on those first three edges, are
  lost.
- An AHB access that starts while the core is in reset, or that is waiting for
  the core when its reset begins, gets an ERROR response. The core side takes a
  new request only after it has seen the request line low since its own reset
  ended, so no access from before a core reset is carried out after it. The
  fabric side sees the core reset through a synchronizer, so an access whose
  address phase is taken up to three ``hclk`` cycles after ``core_rst_n``
  rises can still get ERROR. After that every access completes normally.
- While the slave is in reset (from the third ``hclk`` edge after ``hresetn``
  falls to the third edge after it rises) it holds ``ahb_hreadyout`` low and
  ``ahb_hresp`` at OKAY and starts no access. A master that starts a transfer
  meanwhile on a bus where this slave drives HREADY sees its address phase
  extended until the slave leaves reset. This departs from the AHB-Lite
  convention of HREADYOUT high in reset on purpose. The slave's reset is
  synchronized, so it ends two edges after the pin, and with HREADYOUT high a
  data phase that the bus took in those two edges would end with nothing
  done. An IDLE data phase with this slave selected also waits, so a master
  outside the fabric reset must not select the slave while ``hresetn`` is
  low. Stream traffic goes on unaffected.
- The slave follows the bus through its reset, so it knows whether the data
  phase in progress is its own, and answers it when it leaves reset. A data
  phase that is still open when the slave's reset takes hold (the third edge
  after ``hresetn`` falls), or whose address phase was taken on an edge at
  which ``hresetn`` was low, is cut. It ends with ERROR, whose first cycle
  follows the third edge after ``hresetn`` rises. That includes an address
  phase taken on the two edges before the slave's reset takes hold, and an
  ERROR response whose first cycle the reset interrupted, which then starts
  again. A data phase that ended before the reset took hold keeps the
  response it ended with. One whose address phase was taken after
  ``hresetn`` rose, while the slave was still in reset (on a bus whose
  default slave drives HREADY high then), is carried out with wait states
  and ends OKAY.
- The edge that takes an address phase registers its address, byte mask and
  write flag. The bridge's held bus (those three and the write data) is
  loaded on the next edge, or, for an address phase taken while the slave
  was in reset, on the edge after the slave leaves reset. A read raises its
  request to the core on that edge. A write raises it two edges later, once
  the synchronized reset shows that ``hresetn`` was still high when its data
  were taken, so a write whose data phase the pin cuts is never carried out
  with the data of a master that the pin has reset. This holds where
  ``hresetn`` reaches the master no sooner than this block.
- A register access whose request has risen is completed intact once the
  core takes it, even where ``hresetn`` fell after its data were taken, and
  its data phase then ends with ERROR if the reset cut it. One whose request
  had not risen when the slave's reset took hold has no effect. So after a
  fabric reset an ERROR means that a write is not known to be done, and only
  an OKAY write is known to be done. The held bus is not cleared by
  ``hresetn`` and is never loaded while the slave is in reset or its request
  is high, so the core never sees it change during an access.
- With both domains in reset, as at power-up, the slave forgets the data
  phase in progress. A master outside both resets that has an access open
  across them sees it end OKAY with nothing done.
- An access started in the first cycle after ``hresetn`` rises is taken once
  the slave leaves reset, or by the slave in reset where the bus takes it
  then, and completes normally, with wait states until the bridge is idle.

At power-up both resets must be applied, and ``hresetn`` must have been low
for at least three ``hclk`` cycles when ``core_rst_n`` rises, so that the
slave's reset has acted. Until the fabric reset has acted once, the slave's state
and the bus inputs are undefined, and a request that the bridge raises from
them could reach the tables once the core has left reset. The four-state
netlist check found this order (``hresetn`` applied 14 ns or more after
``core_rst_n`` rises leaves ``CONFIG`` unknown) and runs the two orders that
this rule allows.

Shard input stream
------------------

AXI4-Stream slave on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tvalid``
     - in
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - Registered ready. Low in reset and while a close is being issued.
   * - ``s_axis_tdata[1023:0]``
     - in
     - One 128-byte column of one shard. Byte j is ``tdata[8j+7:8j]``.
   * - ``s_axis_tuser[31:0]``
     - in
     - Beat tag, below.

.. list-table:: TUSER fields, on both streams
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - slot
     - Stripe slot, 0 to 7.
   * - [4:3]
     - group
     - Local group of the shard.
   * - [9:5]
     - shard
     - Shard index, 0 to 22.
   * - [11:10]
     - column
     - Column of the 512-byte shard chunk, 0 to 3.
   * - [14:12]
     - op
     - 0 UPDATE, 1 DELTA, 2 CLOSE, 3 REPAIR. Codes 4 to 7 are reserved.
   * - [31:15]
     - reserved
     - Zero on input. Zero on output.

Operations:

- UPDATE adds E[p][shard] x payload into the partial of parity row p of the
  beat's group, slot and column, for every p below P. The payload is new data.
- DELTA does the same arithmetic. Its payload is new data XOR old data, so a
  stripe of DELTA beats closes to the changes of its parities.
- REPAIR adds a decode coefficient times the payload into each repair output
  of the slot (see Repair).
- CLOSE emits the slot's results and frees the slot. Only its slot field is
  read. Its group, shard and column fields are ignored.

A beat is malformed, and is dropped with ``STATUS.MALFORMED`` set, when

- op is 4 to 7, or any reserved bit is set;
- op is UPDATE or DELTA and shard is above 15, or group is not shard / 4;
- op is REPAIR and shard is above 22, or group is not the shard's group
  (shard / 4 for data, shard - 16 for local parities, 0 for global parities).

A dropped beat marks its slot failed (see Slots). A malformed CLOSE is
dropped in the same way, and releases ``s_axis_tready``.

Ready and throughput. The front end takes one beat a cycle, so UPDATE, DELTA
and REPAIR beats stream at one beat per cycle with ``s_axis_tready`` held high,
including back-to-back beats to the same slot, group and column. The input
buffer holds two beats and its ready is registered. ``s_axis_tready`` falls on
the edge that accepts a CLOSE and stays low until the last fold step of that
close has been issued, so a second CLOSE is never accepted behind the first.
A CLOSE that issues no fold step (of an IDLE or FAILED slot, or a malformed
CLOSE) holds ``s_axis_tready`` low and ``CLOSE_BUSY`` high from the edge that
accepts it to the edge at which the front end takes it, and the slot's state
in ``SLOT_STATE`` changes at that edge.
With ``MAC_COLUMNS`` = 3 and P = 4, each UPDATE or DELTA beat takes two cycles,
and the stream runs at half rate.

Parity and repair output stream
-------------------------------

AXI4-Stream master on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tvalid``
     - out
     - Beat valid, registered.
   * - ``m_axis_tready``
     - in
     - Consumer ready. May toggle in any cycle.
   * - ``m_axis_tdata[1023:0]``
     - out
     - One column of a parity or repaired shard, same byte order as the input.
   * - ``m_axis_tuser[31:0]``
     - out
     - Tag of the beat, same fields as the input.
   * - ``m_axis_tlast``
     - out
     - Marks the last beat of a close.

Output beats appear only in response to a CLOSE. The output keeps to the
AXI4-Stream rules: once ``m_axis_tvalid`` is high, the beat and its tag hold
until ``m_axis_tready`` takes it.

A parity close (a slot in the open state) emits, for column 0, then 1, 2 and 3:

.. list-table::
   :header-rows: 1

   * - Beat in column
     - Data
     - shard
     - group
     - op
   * - 0 to 3
     - L0 to L3
     - 16 to 19
     - 0 to 3
     - CLOSE
   * - 4 to P + 2
     - G1 to G(P - 1)
     - 20 to P + 18
     - 0
     - CLOSE

Each beat's slot field is the close's, and its column field is the column
that the beat carries (0 to 3). A parity close has
4 x (P + 3) beats, 28 for P = 4. ``m_axis_tlast`` is set on the last beat of
column 3. A group or column that received no beat in the stripe emits zeros.

Close latency. With ``m_axis_tready`` held high and no earlier close still
emitting, the first beat of a close is presented on ``m_axis`` (``m_axis_tvalid``
rises) on the sixth ``core_clk`` edge after the edge that accepted the CLOSE,
and the specification bound is 11. With ``MAC_COLUMNS`` = 3 and P = 4 it is the
seventh edge when the CLOSE was accepted while the UPDATE or DELTA ahead of it
still needed its second cycle. Behind a REPAIR beat that waits for the repair
outputs after a mask write, the first beat comes up to ``MAC_COLUMNS`` + 1
edges later, on the eleventh edge with four columns. The following beats of the close come one
per cycle. All eight slices have the same latency.

Backpressure. When ``m_axis_tready`` is low the engine holds the beat and stops
issuing fold steps once the slices' output FIFOs would overflow. No beat is lost
or repeated, and the close resumes at one beat per cycle when ready returns.

Slots
-----

Each of the eight slots is in one of four states, readable in ``SLOT_STATE``.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Meaning
   * - IDLE
     - 0
     - No stripe. Every row of the slot is fresh.
   * - OPEN
     - 1
     - An encode stripe, opened by its first UPDATE or DELTA.
   * - REPAIR
     - 2
     - A repair, opened by its first REPAIR beat.
   * - FAILED
     - 3
     - A beat of the slot was dropped. The stripe's results are lost.

Transitions on each accepted beat that is not malformed:

.. list-table::
   :header-rows: 1

   * - State
     - UPDATE or DELTA
     - REPAIR
     - CLOSE
   * - IDLE
     - OPEN, accumulate
     - REPAIR and accumulate if no repair is open and ``REPAIR_MASK`` is not
       zero, else FAILED with ``STATUS.CONFLICT``
     - IDLE, emits nothing, ``STATUS.NULL_CLOSE``
   * - OPEN
     - OPEN, accumulate
     - FAILED, ``STATUS.CONFLICT``
     - parity close, then IDLE
   * - REPAIR
     - FAILED, ``STATUS.CONFLICT``
     - REPAIR, accumulate
     - repair close, then IDLE
   * - FAILED
     - FAILED, dropped, ``STATUS.FAILED_DROP``
     - FAILED, dropped, ``STATUS.FAILED_DROP``
     - IDLE, emits nothing, ``STATUS.NULL_CLOSE``

A malformed beat takes its slot to FAILED, whatever its op and the slot's
state, and sets ``MALFORMED`` only. A malformed CLOSE therefore leaves the slot
FAILED, and a well-formed CLOSE is needed to free it. ``FAILED_DROP`` is set only
for a well-formed beat that is dropped because its slot is FAILED. Only one repair is open at a time, because
there is one decode set. The slot in the REPAIR state holds it until that slot
is closed, even if the slot fails in the meantime. ``REPAIR_OPEN`` clears at
the edge at which that slot returns to IDLE.

Every close, including one that emits nothing, leaves all 16 rows of its slot
fresh, so the next stripe in the slot starts from zero. The first beat into a
fresh row ignores the old SRAM contents.

Repair
------

Firmware writes two masks before the first REPAIR beat of a stripe.

- ``LOST_MASK`` marks every lost shard of the stripe (bit n for shard n).
- ``REPAIR_MASK`` marks the shards to rebuild in this pass. The lowest
  ``MAC_COLUMNS`` set bits are taken, in ascending shard order, as repair
  outputs 0, 1, 2 and 3. Further bits are ignored and set ``STATUS.OVERFLOW``.

Both masks are latched when the repair opens, and later writes take effect for
the next repair. The choice of outputs is computed from the masks over
``MAC_COLUMNS`` + 1 cycles, so after a write to either mask a REPAIR beat that
would open a repair waits in the input buffer for up to that many cycles. ``OVERFLOW`` is set at the opening. Firmware keeps
``REPAIR_MASK`` within ``LOST_MASK``. The engine does not check this, nor whether
a global parity named in ``REPAIR_MASK`` lies below P, and emits whatever the
coefficients give. For each output k the engine decides once, at the opening,
whether it is solved in its group. Output k is local when its shard is a data
shard or a local parity, and its group has exactly one lost shard in
``LOST_MASK`` (counting the group's four data shards and its local parity).
Every other output, and every global parity, uses the cross-group set.

A REPAIR beat from source shard s adds C(k, s) x payload into output k, where
C(k, s) is ``LOCAL[k][s]`` for a local output and ``CROSS[k][s]`` otherwise. All
REPAIR beats of a column accumulate into one row of the slot, whatever their
group. Firmware chooses the coefficients, and a zero coefficient leaves an
output unchanged.

A repair close emits, for column 0, then 1, 2 and 3, one beat per output in
ascending output order, tagged with that output's shard index, the shard's
group (0 for a global parity), the close's slot, the column that the beat
carries (0 to 3), and op REPAIR. It
has 4 x n beats for n outputs, whatever P is. ``m_axis_tlast`` is set on the
last beat.

Registers
---------

The AHB-Lite slave on ``hclk`` reaches every register through a request and
acknowledge handshake into the core clock domain, so each access has wait
states. Every register and table lives on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[11:0]``
     - in
     - Byte address.
   * - ``ahb_htrans[1:0]``
     - in
     - IDLE and BUSY are answered OKAY with no wait state. NONSEQ and SEQ start
       an access.
   * - ``ahb_hwrite``
     - in
     - Write when high.
   * - ``ahb_hsize[2:0]``
     - in
     - Byte, halfword or word.
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - in
     - Not used. A burst is taken as a sequence of single accesses.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, little-endian byte lanes.
   * - ``ahb_hready``
     - in
     - Bus ready. An address phase is taken when ``ahb_hsel``, ``ahb_hready``
       and ``ahb_htrans[1]`` are high.
   * - ``ahb_hreadyout``
     - out
     - Low during wait states, the first cycle of an ERROR response and reset.
   * - ``ahb_hresp``
     - out
     - ERROR for an unmapped or misaligned address, a size above a word, or
       an access refused because the core is in reset, or a data phase cut by
       the fabric reset (Clocks and resets).
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data, valid in the last cycle of a read.

Every access is naturally aligned, and a byte or halfword write changes only
its own bytes. An ERROR takes the usual two cycles and changes nothing, except
after a fabric reset (Clocks and resets).

.. list-table:: Register map (byte offsets)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4745_4303
     - Identification. The low byte is the revision: 0x03 from release 2.1
       on, when ``DROP_INFO.MULTIPLE`` was added. Releases 1.3 and 2.0 read
       0x02 (``DROP_INFO`` without ``MULTIPLE``), earlier releases 0x01.
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0000_0003
     - [1:0] ``NPAR``, P - 1. A write while any slot is not IDLE is ignored,
       and so is one that acts at the core edge at which a beat takes a slot
       out of IDLE.
   * - 0x008
     - ``STATUS``
     - RW1C [4:0], RO above
     - 0
     - [0] ``MALFORMED``, [1] ``CONFLICT``, [2] ``FAILED_DROP``,
       [3] ``NULL_CLOSE``, [4] ``OVERFLOW``, [8] ``CLOSE_BUSY``,
       [9] ``REPAIR_OPEN``, [12:10] ``REPAIR_SLOT``.
   * - 0x00C
     - ``SLOT_STATE``
     - RO
     - 0
     - Slot s at [2s+1:2s], codes as in Slots.
   * - 0x010
     - ``LOST_MASK``
     - RW
     - 0
     - [22:0], one bit per shard.
   * - 0x014
     - ``REPAIR_MASK``
     - RW
     - 0
     - [22:0], one bit per shard.
   * - 0x018
     - ``DROP_INFO``
     - RO, RW1C [31]
     - 0
     - [14:0] ``TAG``, TUSER[14:0] of the first dropped beat; [16:15]
       ``CAUSE``, 1 ``MALFORMED``, 2 ``CONFLICT``, 3 ``FAILED_DROP``; [17]
       ``TAG_RESERVED``, set when any of TUSER[31:15] was set; [18]
       ``MULTIPLE``, set when a later beat was dropped while ``VALID`` was 1;
       [31] ``VALID``.
   * - 0x100 to 0x13F
     - ``ENCODE``
     - RW
     - 0
     - E[p][i] at 0x100 + 16p + i.
   * - 0x200 to 0x27F
     - ``LOCAL``
     - RW
     - 0
     - LOCAL[k][s] at 0x200 + 32k + s, for s = 0 to 22.
   * - 0x300 to 0x37F
     - ``CROSS``
     - RW
     - 0
     - CROSS[k][s] at 0x300 + 32k + s, for s = 0 to 22.

Bytes 23 to 31 of each ``LOCAL`` and ``CROSS`` row read as zero and ignore
writes. Writes to the read-only registers are ignored and answered OKAY.
``CLOSE_BUSY`` is high from the acceptance of a CLOSE until its last fold step
has been issued (for a CLOSE that issues none, until the front end takes it),
and ``SLOT_STATE`` shows the closing slot in its old state
until then, so ``CONFIG`` writes are refused during the close of an OPEN,
REPAIR or FAILED slot. A refused ``CONFIG`` write is answered OKAY. ``REPAIR_SLOT``
reads zero while no repair is open. Unused bits of the other registers read as zero. Any other offset gets
ERROR. ``STATUS`` bits [4:0] are sticky and are cleared by writing 1.

Dropped beats
-------------

``DROP_INFO`` tells firmware which beat was dropped first, so that it can find
the stripe without replaying the stream. Every dropped beat sets
``STATUS.MALFORMED``, ``STATUS.CONFLICT`` or ``STATUS.FAILED_DROP`` at the
core edge at which the front end takes it from the input buffer, whether or
not that bit is already set. If ``VALID`` is 0 before that edge, the register
loads the beat at the same edge and ``VALID`` rises. With the input buffer
empty and no close running, that is the first core edge after the edge that
accepts the beat on ``s_axis``. Behind other beats it comes one edge later for
each beat ahead, two for a split beat (``MAC_COLUMNS`` = 3 and P = 4), and a
REPAIR beat that waits for the repair outputs after a mask write comes that
many edges later. ``TAG`` holds TUSER[14:0] of that beat exactly as it was
received, for every op, also for a malformed beat, whose fields need not make
sense. ``CAUSE`` gives the one
``STATUS`` bit that the beat set, since a beat sets at most one of the three.
``TAG_RESERVED`` is 1 when the beat had any bit of TUSER[31:15] set, which
alone makes a beat malformed.

- While ``VALID`` is 1 the register holds the first drop. Later drops set their
  ``STATUS`` bits and ``MULTIPLE``, and leave the other fields unchanged,
  whatever ``STATUS`` holds and whether or not firmware has cleared
  ``STATUS``. ``MULTIPLE`` is set at the core edge at which such a drop
  occurs, and tells firmware that drops were lost behind the one that the
  register holds. The drop that loads the register never sets it, so two
  drops at consecutive edges read with ``MULTIPLE`` at 1, and a single drop
  with ``MULTIPLE`` at 0.
- ``NULL_CLOSE`` and ``OVERFLOW`` never load it. A malformed CLOSE is a drop
  (``CAUSE`` 1, op 2 in ``TAG``).
- A write that writes byte lane 3 with bit 31 set clears the whole register to
  zero: a word write, a halfword write at 0x01A or a byte write at 0x01B. A
  byte write at 0x018 to 0x01A, a halfword write at 0x018, and any write with
  bit 31 at 0, change nothing. ``MULTIPLE`` clears with the rest. The other
  bits are read-only and ignore writes. Bits [30:19] read as zero.
- ``STATUS`` and ``DROP_INFO`` are independent. Clearing ``STATUS.MALFORMED``
  leaves ``DROP_INFO`` as it is, and clearing ``DROP_INFO`` leaves ``STATUS``.
- A drop that falls between firmware's read of ``DROP_INFO`` and its clearing
  write is lost from ``DROP_INFO`` once the write acts, and only its
  ``STATUS`` bit tells of it. Firmware can clear the three drop bits of
  ``STATUS`` first, then read ``DROP_INFO``, clear it, and read ``STATUS``
  and ``DROP_INFO`` again. That sequence shows such a drop as a drop bit set
  in ``STATUS`` with ``VALID`` at 0, but only while no later drop of the same
  cause has loaded the register. Once one has, the two registers read as for
  that later drop alone, and no order of reads and writes over them tells the
  lost drop apart.
- A core reset clears the register, ``MULTIPLE`` with it, and a drop in the
  first core cycle after the reset loads as a first drop. A fabric reset alone
  leaves the register, ``MULTIPLE`` included, and firmware reads the same
  value once the slave is out of reset, unless a
  clearing write whose request had risen when the slave's reset took hold
  completes meanwhile (Clocks and resets).

Order where requests meet
-------------------------

- Same-row updates. Beats to one slot, group and column may follow each other
  in consecutive cycles, or one, two or three cycles apart. Each is added to
  the sum of all earlier ones, in the order accepted.
- A CLOSE against earlier beats. A close includes every beat of its slot
  accepted before it, even those still in the pipeline. No beat accepted after
  it belongs to the closed stripe.
- Two CLOSEs. The second is accepted only after every fold step of the first
  has been issued, and its beats follow the first one's on ``m_axis``.
- Beats for other slots during a close wait in the input stream.
- A register write against stream traffic. Each beat uses the tables and
  ``CONFIG`` as they are in the cycle it is issued. The order between a
  register write and a beat that is in the input buffer at the same time is
  free, so firmware changes a table only while no slot uses it.
- Register reads of ``STATUS``, ``SLOT_STATE`` and ``DROP_INFO`` against a
  beat in flight. The order is free, and each read gives the value held in
  the cycle before the core edge that serves it (below).
- A write to ``STATUS`` clears the written bits in the same core cycle in which
  a new event could set them. The new event wins.
- A write that clears ``DROP_INFO`` in the core cycle in which a beat is
  dropped. The new drop wins: the register holds that beat with ``VALID`` = 1
  and ``MULTIPLE`` = 0, as a first drop, whatever the register held before.
  A drop at an earlier edge loads the register if ``VALID`` was 0, or sets
  ``MULTIPLE`` if it was 1, and the write then clears the whole register,
  ``MULTIPLE`` included. A drop at a later edge loads the cleared register as
  a first drop. Every one of these drops stays visible in ``STATUS``. Any
  write that does not clear leaves ``MULTIPLE`` to be set by a drop at its
  edge, as at any other edge. Writing 1 to bit 18 does nothing.
- A read of ``STATUS``, ``SLOT_STATE`` or ``DROP_INFO`` gives the value held
  in the cycle before the core edge that serves the access, and a write acts
  at that edge.
  That edge is the third after the core side first sees the synchronized
  request, the fifth or sixth core edge after the bridge raises it. A drop that
  loads at the serving edge is not seen by the read, and one that loads at
  the edge before it is.
- Resets against transfers are given under Clocks and resets.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Low in functional mode. It also opens every clock gate.
   * - ``scan_in[39:0]``
     - in
     - Chain inputs. Bits [31:0] feed the slices (slice k takes [4k+3:4k]),
       [38:32] the top's core-clock chains and [39] its fabric-clock chain.
   * - ``scan_out[39:0]``
     - out
     - Chain outputs, in the same order.

The chains are stitched in layout. In the RTL the top's own scan outputs are
tied low and each slice's are tied low inside the slice.

Partition ports
---------------

Each slice ``gec_slice`` carries bytes 16k to 16k + 15 of every beat, that is
``tdata[128k +: 128]``. Its ports are

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock.
   * - ``core_rst_n``
     - in
     - Synchronous reset, active low, from the top's synchronizer.
   * - ``cmd_valid``
     - in
     - Command valid.
   * - ``cmd_word[47:0]``
     - in
     - Command word, below.
   * - ``in_data[127:0]``
     - in
     - This slice's bytes of the beat.
   * - ``out_data[127:0]``
     - out
     - Output register data.
   * - ``out_valid``
     - out
     - Output register valid.
   * - ``out_ready``
     - in
     - The top's registered ready. A beat moves when ``out_valid`` and
       ``out_ready`` are both high at an edge.
   * - ``scan_en``
     - in
     - Scan shift enable, also the clock gates' test enable.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan chains.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [6:0]
     - row
     - {slot[2:0], group[1:0], column[1:0]}.
   * - [7]
     - fresh
     - The row holds no data of the current stripe. Read it as zero.
   * - [8]
     - fold
     - 0 accumulate, 1 fold step.
   * - [12:9]
     - bank_en
     - Accumulate: banks to update. Zero for a fold step.
   * - [44:13]
     - coef
     - Accumulate: coefficient byte for bank p at [13 + 8p +: 8].
   * - [45]
     - first
     - Fold step that reads: load the fold registers rather than add into them.
   * - [47:46]
     - out_sel
     - Fold step: 0 reads the row of every bank and emits bank 0's word, 1 to
       3 emit fold register 1 to 3 and read nothing.

An accumulate command adds coef[p] x ``in_data`` into row ``row`` of bank p for
each bank in ``bank_en``. With ``MAC_COLUMNS`` = 3, a command with bank_en[3]
set uses coefficient byte 3 in MAC column 0 and writes bank 3, and the front end
never sets bank_en[0] and bank_en[3] together. A fold step with out_sel = 0
reads the row of all four banks, pushes bank 0's word into the output FIFO and
loads (first = 1) or XORs (first = 0) banks 1 to 3 into fold registers 1 to 3. A
fold step with out_sel = k pushes fold register k. Every fold step pushes
exactly one beat.
