Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan alone, working concrete cases through it and recomputing its budgets.
Each finding below has the case that failed, the fix now in the specification,
and the test or run that covers it. Findings R1 to R10 come from the first
review and C1 to C4 from a second one. Where a run has not been made yet the
last column says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A CLOSE for slot 1 at edge 0 and one for slot 2 at edge 1 are both taken
       by the two-entry input buffer. Slot 1 emits 28 beats, so slot 2's first
       beat leaves 33 cycles after its acceptance, against the bound of 11.
     - high
     - The input buffer's ready register falls on the edge that accepts a CLOSE
       and stays low until its last fold step has issued.
     - Bench run ``close_pair``, latency checked for every close. Sign-off
       plants the fault back (ready high on the accepting edge) and the run
       fails (r13, r14, r16).
   * - R2
     - A register write raises its request and the core reset falls half a
       cycle later. The core never acknowledges, and after its reset it
       performs the write into cleared tables and answers OKAY. After a short
       fabric reset, an access in the first cycle takes the stale acknowledge.
     - high
     - Core-in-reset flag synchronized into ``hclk``, ERROR for an access that
       starts while it is set or is pending when it rises, request withdrawn,
       core side armed only after it sees the request low, minimum reset
       lengths that cover both synchronizers.
     - Bench runs ``reset_core``, ``reset_fabric`` and ``reset_both``.
       Sign-off plants an access lost in a core reset and answered OKAY, and
       ``reset_core`` fails (r13, r14, r16).
   * - R3
     - Partition budgets taken from the far outer site give the largest -min
       delays, so the frozen partition adds no hold delay and every near site
       fails hold at FF once the clock skew between levels exceeds about 12 ps.
     - high
     - -max from the far row's outer columns at SS, -min from the near row's
       inner columns at FF with min RC, less a skew margin.
     - Flat timing at SS and FF listing every partition port against its
       budget in all eight sites (``make flat-gec_top``). Run r16 meets every
       budget in both modes, with flat hold +3.2 ps at FF and setup +61.4 ps
       at SS. Its first attempt failed one output budget by 5 ps, which the
       top's ECO now repairs against a view of the budgets.
   * - R4
     - With ``scan_en`` held at 1, the timer passes no edge through a clock
       gate, and held at 0 the scan path is off, so no shift hop of a gated
       register is ever hold-repaired.
     - medium
     - The flow's constraints leave ``scan_en`` free with its budget. Only the
       sign-off modes hold it.
     - ``shift`` hold at SS and FF in sign-off, and the scan shift
       simulation through every chain of both routed netlists
       (``make scan-gec_slice``, ``scan-gec_top``), which passes on all 4
       partition chains and all 40 top chains (runs r14 and r16).
   * - R5
     - With three MAC columns, bank 3 has no multiplier in the second cycle of
       a four-parity beat, so G3 is wrong.
     - medium
     - Column 0 takes coefficient byte 3 into bank 3 in the second cycle. The
       throughput target is stated for each value.
     - The bench's four-parity workload on a build with ``MAC_COLUMNS`` = 3.
   * - R6
     - Five pipeline stations stretch a 28-beat close to 34 cycles, and one
       station on the return path loses a beat on the first drop of
       ``m_axis_tready``.
     - medium
     - No station is needed. Each one added later deepens the slice FIFO or the
       output buffer by one.
     - Bench run ``backpressure``.
   * - R7
     - The output tag travelled in the command word to every slice and had no
       way back, so ``m_axis_tuser`` and ``m_axis_tlast`` had no aligned source.
     - medium
     - A tag FIFO at the top, pushed when a fold step issues and popped with
       each beat that the output buffer takes.
     - Every bench run checks the tag and last flag of every output beat.
       Sign-off plants a tag FIFO popped at the port, and the bench fails
       (r13, r14, r16).
   * - R8
     - Slots 1 and 2 each repair a loss in group 0 with different coefficients
       from the same decode rows, so interleaved REPAIR beats use the wrong set.
     - medium
     - One repair open at a time. A REPAIR beat for another slot is dropped and
       flagged.
     - Bench run ``conflict``. Sign-off plants a second slot's REPAIR that
       opens a repair, and ``conflict`` fails (r13, r14, r16).
   * - R9
     - Four bank pairs along one 110 um edge leave 10.8 um channels whose rows
       get no taps and would be 96% full.
     - medium
     - Two tiers of two bank pairs, with channels of at least 20 um.
     - The first placement passes the tap rule in the early sign-off run, and
       the floorplan check reports each channel (34.6 um, 0.31 to 0.50 full).
   * - R10
     - Sign-off adds the stated 2 mW per SRAM to the view's own 1.345 pJ per
       edge, so each SRAM counts about 7.4 mW.
     - medium
     - The power run reads a build-time copy of the SRAM view without internal
       power.
     - The partition's power run (r08) gives each SRAM no internal power and
       13 uW of pin switching, and sign-off adds 2 mW to each: 16.12 mW of
       macro power for eight.
   * - C1
     - Two shards of group 0 are lost, so both outputs use the cross-group set.
       REPAIR beats of all groups accumulated in their own group rows, and the
       only close defined sent bank 0's four rows as separate local parities.
       The lost shard never left as one beat, and with P = 1 output 1 never
       left at all.
     - high
     - Every REPAIR beat accumulates in the group 0 row of its slot and column.
       A repair close reads that row once per column and emits one beat per
       output from bank 0 upwards, whatever P is, tagged with the output's
       shard index and op REPAIR.
     - Bench run ``repair`` (cross-group case with P = 1 and 4), and the
       reference model's repair tests.
   * - C2
     - REPAIR beats for slot 3 are dropped while slot 2 holds the repair. A
       CLOSE of slot 3 then either never releases the input, or emits zeros as
       valid data.
     - medium
     - A slot is FAILED from its first dropped beat until its CLOSE. A CLOSE of
       a failed or idle slot emits nothing, sets ``NULL_CLOSE`` and releases
       ready.
     - Bench run ``conflict``, and the reference model's null-close test.
   * - C3
     - A fabric reset clears the held bus while the core, which already saw
       the request, is still capturing it, so a mixed write can land in a
       coefficient.
     - high
     - The held address, data and write flag are kept out of the fabric reset
       and cannot be loaded while it is asserted. An interrupted write lands
       intact or not at all.
     - Bench run ``reset_fabric``, with a reset in each cycle of a write and a
       read-back check. A zero-delay simulation cannot show a mixed capture,
       so the structure is also held by the crossing check (qualified held
       bus) in sign-off.
   * - C4
     - The top's IR-drop run has no load for the partitions, whose SRAMs alone
       take 128 mW, so its 2.0% check can pass on a grid that carries too
       little current.
     - medium
     - Sign-off counts each hardened partition with its own run's power at the
       top. Our own check fails the top's run if its total power is below the
       sum of the levels.
     - ``make power-sum-gec_top`` on the sign-off reports of both levels
       (runs r14 and r16).
