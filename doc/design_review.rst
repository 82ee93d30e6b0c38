Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan alone, working concrete cases through it and recomputing its budgets.
Each finding below has the case that failed, the fix now in the specification,
and the test or run that covers it. Findings R1 to R10 come from the first
review, C1 to C4 from a second one, K1 to K8 from the review of the clock
plan of release 1.2 (specification, Clocking), P1 to P4 from the review
of the partition's clock cells that release 1.2 changed for power (run r19),
D1 to D13 from the review of the ECO that adds ``DROP_INFO`` in release
1.3 (specification, ECO 1), which had the requirement, the interface note and
the ECO plan to work from, and V1 to V16 from the review of the release 2.0
plan (specification, Release 2.0), which had the requirements and the
specification, and E1 to E6 and the cases after them from the review of the
release 2.1 ECO plan (specification, Release 2.1), which had the requirements,
the specification and the interface note, and T1 to T8 from the review of
the 1.2 GHz grade (specification, Release 3.0), which had the requirements
and the specification, and U1 to U12 from the review of release 3.1's fixes
to the top (the CONFIG write against an opening beat and the AHB slave
across a fabric reset), which had the requirements, the plan's outline, the
specification and the interface note. Where a run has not been made yet the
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
       fails (r13, r14, r16, r19).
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
       ``reset_core`` fails (r13, r14, r16, r19).
   * - R3
     - Partition budgets taken from the far outer site give the largest -min
       delays, so the frozen partition adds no hold delay and every near site
       fails hold at FF once the clock skew between levels exceeds about 12 ps.
     - high
     - -max from the far row's outer columns at SS, -min from the near row's
       inner columns at FF with min RC, less a skew margin.
     - Flat timing at SS and FF listing every partition port against its
       budget in all eight sites (``make flat-gec_top``). Runs r16 and r19
       meet every budget in both modes, r19 with flat hold +7.0 ps at FF and
       setup +94.1 ps at SS. Its first attempt failed one output budget by 5 ps, which the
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
       partition chains and all 40 top chains (runs r14, r16 and r19).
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
       (r13, r14, r16, r19).
   * - R8
     - Slots 1 and 2 each repair a loss in group 0 with different coefficients
       from the same decode rows, so interleaved REPAIR beats use the wrong set.
     - medium
     - One repair open at a time. A REPAIR beat for another slot is dropped and
       flagged.
     - Bench run ``conflict``. Sign-off plants a second slot's REPAIR that
       opens a repair, and ``conflict`` fails (r13, r14, r16, r19).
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
       (runs r14, r16 and r19).
   * - K1
     - The port budgets' skew margin of 50 ps (30 ps for a port register off
       the mean, 20 ps between the means) holds no OCV term. At those bounds,
       far outer at SS, the broadcast needs 462.7 ps against the 450 ps
       budget, and near inner at FF its hold needs -26.4 ps against -20 ps.
     - high
     - The derivation carries an OCV term on the clock path below the column
       tap (13 ps for setup at SS, 7 ps for hold at FF) and takes the route
       term from the routed top, which leaves the budgets standing. Flat
       timing applies the derates to every port in all eight sites.
     - ``make flat-gec_top`` in runs r17 to r19, every port within its
       budget at SS and FF, and ``make clock-figures-gec_top``.
   * - K2
     - The strip register's terms are taken at 20 ps clock slew and 1 fF. At
       the leaves' 37.5 ps and 2 fF its clock to output at SS is 97 ps, not
       80 ps, and its hold at FF 8 ps, not 2 ps, so the input maximum would
       need 467 ps and the output minimum -53 ps.
     - medium
     - The derivation takes the register at the tree's slew and load, with
       the routed route terms as in K1. The budgets stand.
     - ``make flat-gec_top`` (r17 to r19).
   * - K3
     - The partition's insertion rows cannot give the tabulated mean, and a
       30 ps balance buffer ahead of two taps would put the south band's port
       registers 29 to 54 ps after the mean, outside sign-off's 30 ps.
     - medium
     - The plan gives the measured minimum, mean and maximum of each region
       at SS and FF, and of the port registers.
     - Sign-off's clocks check (registers on port paths within 50 ps of the
       mean, 31.7 ps in the partition) at both levels in run r19.
   * - K4
     - The clock gates are the RTL's RVT ``ICGx1``, not SLVT as the plan
       says. A gate slows by about 2x from FF to SS against 1.5x for the
       SLVT buffers, so gated and ungated registers drift 6 to 8 ps apart
       between the corners.
     - medium
     - The plan names the gates as they are. The tree builder leaves the
       top's RVT gates and may give the partition's only ``ICGx1`` of LVT
       or RVT, the threshold of the partition's leaves, and it takes LVT.
       The drift is measured at both corners and stays within the bounds.
     - Sign-off's clocks and hold checks at SS and FF, and
       ``make clock-figures-gec_top`` at both corners (r19).
   * - K5
     - The plan states no minimum delay for the shard inputs. At 0 ps a
       capture register 30 ps after the strip's mean needs about 69 ps of
       data path a bit at FF, mostly for its place in the tree rather than
       for the derates.
     - medium
     - The plan states the 0 ps minimum, which the fabric's timing gives us
       no reason to raise. Clocking the input buffer's first stage early
       would save most of those buffers, and is left as a known weakness.
     - ``make hold-buffers-gec_top`` (bound 3,000) in run r19.
   * - K6
     - The SRAM's 80 ps clock lead is stated at SS, but its hold binds at FF,
       where the lead shrinks to about 55 ps against the 63 to 70 ps that the
       SRAM's 50 ps hold, its derate and OCV ask for.
     - low
     - The plan states the lead at both corners. Where it falls short, hold
       repair delays the SRAM's inputs.
     - Sign-off hold at FF of the partition (r19).
   * - K7
     - The H-tree is 186.2 um of wire from the root to the west column taps
       and 194.8 um to the east ones, not 172 um, and the FF pin arrivals in
       the plan do not follow from the SS ones.
     - low
     - The lengths and the arrival table are corrected from the flat run,
       and the east columns' few ps are stated.
     - ``make flat-gec_top`` clock table (r19).
   * - K8
     - ``scan_en`` is a constant in both sign-off modes, so its own net to
       the scan flops and clock gates is never timed with extracted
       parasitics by sign-off.
     - low
     - None in this release. The flow's constraints time ``scan_en`` with
       its 5 ns budget at every stage, and the scan shift simulation runs
       every chain on the routed netlists. Listed as a known weakness.
     - ``make scan-gec_slice`` and ``make scan-gec_top`` (r19).
   * - P1
     - An SRAM's clock buffer copies the driver of the nearest early net,
       which with LVT leaves is a ``BUFx4`` to ``BUFx8`` of LVT. Behind a
       ``BUFx6f_L`` the SRAM's two 25 fF clock pins see 69 to 73 ps at TT
       and 105 to 111 ps at SS, over the 60 ps that sign-off allows a
       register's clock pin at TT.
     - medium
     - None in this release. On the release layout the pins see 27 ps at TT
       behind two copies of a tap, 56 ps behind five ``BUFx6f_L`` and 82 ps
       behind one ``BUFx4_L``. The SRAM's view allows 227 ps and its arcs do
       not depend on the clock's slew. A fixed ``BUFx16f_L``, ``BUFx12f_L``
       or ``BUFx6f_L`` for every SRAM overflowed global routing by 13, 1 and
       11 tracks at the pin column of ``u_bank0.u_sram_high``. Listed as a
       known weakness.
     - SRAM clock pin slews on the release layout at TT, SS and FF (r19).
   * - P2
     - The SRAM's 80 ps lead is set at SS. At FF it is 12.8 ps, so an SRAM
       input driven straight from a register at the mean needs 4.6 to
       18.5 ps more hold delay, and the lead spares none of the hold buffers
       that the plan credits it with.
     - low
     - The plan states the lead at both corners and leaves the shortfall to
       hold repair. On the release layout no hold buffer drives an SRAM
       input, and sign-off's hold at FF passes.
     - Sign-off hold at FF of the partition, and the hold buffers at SRAM
       inputs counted on the release layout (r19).
   * - P3
     - The partition table gives leaves of up to 64 pins at a 55 ps aim. A
       ``BUFx6f_L`` with 64 register clock pins and no wire reaches 61 ps at
       SS.
     - low
     - The table gives the measured 32 registers at most. The aim, not the
       tree builder's 64, sets the cluster.
     - Sign-off's clock slew at TT, 31.1 ps at most, and the leaves' fanout
       on the release layout (r19).
   * - P4
     - The east tap's registers span 151.8 to 212.7 ps at SS, over the 50 ps
       that two nets at 25 ps of skew each allow.
     - low
     - The two early sinks were SRAM read clocks, which the table counted
       with the registers. The table counts them apart, and the east tap's
       registers span 178.7 to 212.7 ps.
     - Partition clock arrival table (r19).
   * - D1
     - With ``VALID`` at 1, a halfword write of 0x8000 to 0x01A writes byte
       lane 3 with bit 31 set. The requirement clears the register, while the
       note said that no halfword write to 0x018 to 0x01A changes anything.
     - high
     - The note states the clear as a write of byte lane 3 with bit 31 set:
       a word write, a halfword write at 0x01A or a byte write at 0x01B. The
       RTL's clear takes byte mask bit 3 and bit 31.
     - Bench test of every size at every aligned offset of 0x018 to 0x01B,
       with bit 31 set and clear (r20).
   * - D2
     - Drop A is held and read. Beat B is dropped before firmware clears
       ``DROP_INFO``, and then firmware clears ``STATUS`` as the note said:
       B is held nowhere, against the note's claim that a later drop loads
       the register anew and stays in ``STATUS``.
     - medium
     - The note says so and gives an order that shows such a drop as a
       ``STATUS`` drop bit with ``VALID`` at 0 (clear the drop bits of
       ``STATUS``, read and clear ``DROP_INFO``, then read both again), but
       only while no later drop of the same cause has loaded the register,
       since no order of accesses tells the two drops apart after that. No
       register bit is added, as bits [30:18] must read zero.
     - Interface note, Dropped beats. Bench test of a drop between the read
       and the clearing write (r20).
   * - D3
     - The plan took the TAG from the head beat's TUSER without saying that
       the front end raises its events in the cycle in which that beat is
       the head. If it decided a stage later, a malformed beat just ahead of
       an UPDATE or a CLOSE would read with the next beat's tag.
     - medium
     - The plan states that the front end decides on the head beat in the
       cycle in which it pops it, and raises the events in that cycle.
     - Bench check of ``DROP_INFO`` against the model in the randomized and
       sustained runs, with drops beside other beats, CLOSEs, split beats
       and held REPAIR beats (r20).
   * - D4
     - The note did not give the edge at which the register loads against the
       edge that accepts the beat, nor the core edge that serves an access,
       so the same-cycle race of a clear and a drop could not be aimed from
       outside.
     - medium
     - The note gives the load edge (the first after acceptance with the
       buffer empty, later behind other beats) and the serving edge (the
       third after the synchronized request is seen), and what a read sees at
       each.
     - Interface note, Dropped beats and Order where requests meet. Bench
       sweep of a clearing write against a drop in one-cycle steps, which
       counts the same-cycle cases that it hits (r20).
   * - D5
     - The plan did not say what the new select flop samples. A select one
       cycle late, or one that samples the fabric-side address, would merge
       ``DROP_INFO`` into the next access or be a new crossing.
     - medium
     - The plan states that the select is one more bit of the registered
       decode of the core side's copy of the address, loaded on every core
       edge like the other six.
     - Bench runs of back-to-back accesses to 0x018 and other registers.
       Sign-off ``crossings`` on the ECO'd top (r20).
   * - D6
     - A leaf takes a new flop while its flops keep 4 ps of hold slack in the
       ECO's view, below the 6.5 ps repair margin, and those flops may not be
       repaired. A flop at 5 ps could fail at sign-off.
     - medium
     - The floor of 4 ps is derived from the largest gap between the ECO's
       view and sign-off at the top's FF corner (3.5 ps, r19), and the rule
       for a flop that no leaf can take is stated. Sign-off times every mode
       and corner on the ECO'd top and flat.
     - Sign-off ``slack`` of ``gec_top_eco1``, flat timing in both modes at
       SS and FF, and the clock figures (r20).
   * - D7
     - The netlist update removes three cells of the repair plan's overflow
       count, whose function did not change, and the frozen list that allows
       their removal is written by the ECO stage itself.
     - medium
     - The plan names the three cells and why they go. The list is committed
       and reviewed, and sign-off's ``rebuilt`` fails when the ECO removes any
       other cell. Equivalence proves the rebuilt count.
     - Sign-off ``rebuilt``, ``frozen``, ``equiv`` and ``rtl`` of
       ``gec_top_eco1`` (r20).
   * - D8
     - The plan listed no equivalence check of the ECO's netlist. A leftover
       constant term of release 1.2's revision under bit 0 would read ``ID``
       as 0x4745_4303, and no timing or layout check would see it.
     - medium
     - The plan lists sign-off's ``equiv`` and ``rtl`` and the equivalence
       checker's proof of the ECO's netlist against the patched RTL.
     - ``make equivalence-gec_top_eco1``, sign-off ``equiv`` and ``rtl``
       (r20).
   * - D9
     - The only sign of placement room was a share of fillers, which could be
       gaps too narrow for a scan flop, so the legalizer could push the new
       flops away from the register core.
     - medium
     - The ECO's log reports each new cell's move from the place that the
       update gave it, and the spread of each unit's cells.
     - ECO log lines and the picture of the ECO area (r20).
   * - D10
     - After ``DROP_INFO`` is cleared while ``STATUS.MALFORMED`` is still 1,
       a second malformed beat does not change ``STATUS``, and "sets
       ``STATUS.MALFORMED``" could be read as a change from 0 to 1.
     - low
     - The note says that every dropped beat sets its bit, whether or not it
       is already set, and loads the register if ``VALID`` is 0.
     - Bench test that clears only ``DROP_INFO`` and sends a second drop of
       the same cause (r20).
   * - D11
     - With ``VALID`` at 1, a clearing write that the core has taken completes
       while the fabric is in reset, so the register reads 0 after the fabric
       reset, against "reads the same value".
     - low
     - The note makes that exception.
     - Interface note, Dropped beats. Bench fabric reset during a clearing
       write (r20).
   * - D12
     - A malformed CLOSE with nonzero shard and column: the plan did not show
       that the TAG keeps fields that a CLOSE ignores.
     - low
     - The plan states that ``head_info`` keeps slot, shard and column as
       received for every op.
     - Bench test of a malformed CLOSE with every field nonzero (r20).
   * - D13
     - The plan claimed that every bound of release 1.2 holds without giving
       release 1.2's figures or margins, and took the update's difference for
       the synthesized one without saying so.
     - low
     - Planned size, Release 1.3, gives each bound with release 1.2's figure,
       and the ECO's targets say which difference they use and why.
     - Before-and-after table of run r20.
   * - V1
     - One cluster in each occupied square of a 20 um grid gives 22 to 26
       clusters in the partition, 31 to 37 um2, which leaves under 10 um2 of the
       2,700 um2 goal for the fixed SRAM buffers, the leaf delays and the spread
       of repair. The first script's own trial placed 20 clusters and left 13
       cells 27.1 um from a full cluster.
     - high
     - Clusters are placed as a greedy cover with a 22 um reach, 3 um inside the
       rule, and a 0.6% floor for the share.
     - ``make spares-gec_slice`` and the area goal in sign-off (r21, r22).
   * - V2
     - A spare flop on ``core_clk`` while the tree is built is a lone ungated
       sink in a channel, and the tree builder gives it a delayed branch of its
       own, about 5 uW a buffer against 0.08 mW of room in the partition's
       power.
     - medium
     - The spare flops leave the clock net before the tree is built and hang on
       the nearest leaf after it, as the SRAM clock pins do.
     - Sign-off power of the partition; the tree step's mean back at 177.6 ps from 217.0 ps (r21, r22).
   * - V3
     - The top's spare flops are on ``core_clk``, so a fix in the AHB slave
       would need an ``hclk`` flop.
     - medium
     - A spare flop hangs on the nearest leaf of either clock, and its clock pin
       is a metal connection, so a fix may move it to a leaf of the other clock.
     - The run record gives the spare flops' leaves (r22).
   * - V4
     - A fix that takes one input off a 26-pin tie net could leave other inputs
       open where the route passes through the freed pin.
     - low
     - A metal-only fix destroys and reroutes the wires of every net whose pins
       change, the tie net included, as the ECO stages do.
     - By reasoning; no metal fix is made in this release.
   * - V5
     - A 1.5 um placement blockage outside the SRAM adds no track to the
       overflowed gcell column over the macro's edge, where only M5 and M6 are
       free.
     - high
     - The cause is the core grid's M5 strap pair in that column. The strap
       offset is chosen to keep every pair at least 0.93 um from every SRAM pin
       edge, and the blockage is dropped.
     - Global route of the partition with fixed SRAM buffers: free tracks on every edge after the last reroute (r21, r22).
   * - V6
     - Moving one buffer from two rows to four below the north edge does not
       change its current, and the plan named one SRAM.
     - medium
     - All eight buffers sit under the M5 strap nearest their clock pins, at
       least four rows below the north edge.
     - Sign-off IR drop of the partition, 0.50% against the 0.95% goal (r22).
   * - V7
     - The first stage's fanout needs a hold buffer once the lead exceeds its
       worst slack less the margin, 4.4 ps, not 15 ps, and the plan left the
       front end, tag FIFO and ``DROP_INFO`` registers out of that fanout.
     - medium
     - The plan counts the buffers that the lead costs on the fanout, whatever
       the capture register.
     - Hold buffers by the register they serve at the top (r21, r22).
   * - V8
     - ``s_axis_tready`` on the early leaf launches about 30 ps before the mean
       at SS, past the 30 ps for which the output budgets were derived, and
       paths into the first stage lose the lead in setup.
     - medium
     - Registers that drive an output port stay on the strip's leaves. Setup
       into the first stage is read from the flat timing.
     - Flat timing and sign-off's clocks check of the top (r22).
   * - V9
     - With the mean's shift the partitions' offsets reach about +18 ps at SS
       against +/-20 ps, and the plan had no correction.
     - medium
     - A partition over +18 ps gets one more stage on the strip's delay line in
       the next run.
     - ``make clock-figures-gec_top``, +12.9 to +16.0 ps at SS (r22).
   * - V10
     - The port-register hook acts at 25 ps on the tree step's estimate without
       a bound on the gap to the routed layout, and its buffer's cell and its
       protection from repair were not stated.
     - medium
     - The buffer is the leaf driver's cell on a clock net and is kept from
       repair with the tree. The final layout's check bounds the gap.
     - ``make port-offsets-gec_slice`` on the final layout, 18.6 ps at SS (r21, r22).
   * - V11
     - Chains stitched by location hop between the early leaf and the strip's
       leaves, and each hop pays the lead in shift hold.
     - medium
     - The hops are counted in the top's hold buffers, whose bound is 1,036.
     - ``make hold-buffers-gec_top`` (159 buffers on scan hops into the head entry) and sign-off's shift hold (r22).
   * - V12
     - Continuous integration stops before the spares exist, so its spare rule
       would see none, and an unstitched spare flop trips the chain rule.
     - low
     - The flow's placement step ends with detailed placement, where the spares
       go, so the CI's placed design holds them. The chain rule leaves spare
       flops out by name.
     - ``make check-gec_slice`` and ``check-gec_top`` in continuous integration.
   * - V13
     - A fix over many datapath lanes (16 XOR gates) or a 4-bit parity with
       enable and reset takes more than one cluster.
     - low
     - The plan states its scope as one-bit control fixes of a flop and about
       ten gates.
     - Specification, Release 2.0, Spare cells.
   * - V14
     - The ``BUFx12f`` reaches 50 to 60 ps at SS, and the check bounds TT alone.
     - low
     - The bar is sign-off's, at TT. The check lists all three corners.
     - ``make sram-clock-gec_slice`` (r22).
   * - V15
     - Listing the first stage under sign-off's offsets is not needed while it
       lies within 50 ps, and hides a later regression.
     - low
     - The first stage is clocked apart by design, so the list names it. The flat clock figures and the hold buffers show a
       regression.
     - Sign-off's clocks check of the top (r22).
   * - V16
     - The plan did not say how the equivalence and structure checks treat the
       spare cells.
     - low
     - The plan says so, and the first netlist with spares runs through them.
     - Sign-off's equiv, rtl and structure checks at both levels (r21, r22).
   * - E1
     - The spares and their tie nets are dont_touch, so the first connect of
       the ECO stage is refused.
     - medium
     - The stage clears dont_touch on the spares that it uses and on their tie
       nets while it joins them, and sets it again before routing.
     - The ECO stage of run r23.
   * - E2
     - ``drop_multiple`` is held by ``spare_006_flop_0``, and the plan named no
       pairing for the equivalence checks.
     - medium
     - The equivalence checker takes registers as free (mode replace), which
       matches renamed and cloned registers, and sign-off's equiv and rtl
       handle renamed and cloned registers too. No cell is renamed.
     - ``make equivalence-gec_top_eco2``, and with ``ECO2_EQ_FAULT=1`` against
       release 2.0's RTL, which must fail; sign-off's equiv and rtl (r23).
   * - E3
     - A changed net that already has M6 or M7 wires is routed again whole on
       M2 to M5 and loses them, which the frozen layers forbid; the detailed
       router had no layer limit.
     - medium
     - Each spare input takes a copy of its signal with no wire above M5, and
       where none exists the signal is rebuilt from spares (select 6 & VALID,
       and a copy of ``register_select[0]``). A net that only gains a pin keeps
       its wires. The detailed router cannot be limited (Routing).
     - Sign-off's frozen check, M6 to M9 and V5 to V9 unchanged (r23).
   * - E4
     - A chain of 1,187 flops leaves its data complemented, against release
       2.0's table, and the chain check leaves spare flops out by name.
     - medium
     - The ECO stage writes the new chain table with both new flops. The chain
       check reads listed spare flops like any other, and the shift simulation
       runs on the new table.
     - ``make scan-gec_top_eco2``, and with ``ECO2_SCAN_TABLE`` set to release
       2.0's table, which must fail (r23).
   * - E5
     - After the ECO the used clusters are no longer full, and the plan gave no
       rule or figure for the spares left.
     - low
     - The ECO stage lists the spares it used. The spare check reports them by
       name, the clusters no longer full, the share of the spares left and the
       standard cells beyond 40 um of a full cluster, and the hand-off's list
       marks each spare used or free.
     - ``make spares-gec_top_eco2`` and ``check-gec_top_eco2`` (r23).
   * - E6
     - The bound of 150 rerouted nets was not derived.
     - low
     - The specification derives it from the nets whose pins change and the
       neighbours that the detailed router moves.
     - Sign-off's goal ``nets_rerouted`` (r23).
   * - E-cases
     - Drops at the edge of each clearing write (word, halfword at 0x01A, byte
       at 0x01B) and of ignored writes; two and three drops in a row; a drop
       in the first cycle after a core reset; a fabric reset in a read; the
       early-tap clock leaves; the read path's polarity and timing; the scan
       hops; the fit in the clusters; the ID value. The review found each
       outcome definite and as the interface note states it, and the leaf
       choice sound with an overstated reason.
     - none
     - The leaf reason is stated as a lead against the registers that feed and
       read the flop, not as a failure.
     - The bench on RTL and netlists (malformed, ahb, reset_core,
       reset_fabric, reset_both runs) and the four-state netlist bench (r23).
   * - T1
     - The shard inputs' first stage stays about 62 ps ahead of the strip's
       mean at SS, 7.5% of 832 ps, where sign-off's port-register figure
       allows 5% (41.6 ps) to registers not listed as clocked apart. With the
       450 ps budget and the early derate, the first stage's input paths keep
       about 278 ps, and the reserved-bit decode took about 360 ps in run
       r25.
     - high
     - The first stage stays listed under ``[[timing.offset]]`` with its
       reason. Building at 832 ps closed the class at global routing, and one
       endpoint (-9.1 ps) is left on the routed top. Feeding the second
       entry's tap after six stages, and decoding the reserved bits after the
       first stage, are the fixes if it stays open.
     - Sign-off's clocks and slack at both grades, flat setup from
       ``s_axis_t*``: the four decoding registers moved off the early taps
       closed the last endpoint (r26); flat +4.3 ps at 832 ps (r27).
   * - T2
     - ``m_axis_tready`` and ``m_axis_tdata`` each get 832 - 500 - 30 =
       302 ps through the same output words. The trial needed about 330 ps
       for the ready and 296 ps for the data, 626 ps against 604 ps, so no
       clock offset on those registers closes both.
     - high
     - The ECO stage moves time from the output paths to the ready: the
       output words whose output paths keep less than 40 ps get SLVT flops,
       and each clock leaf whose words miss setup from the ready gets delay
       buffers, as many as the output paths can pay for. The delayed words
       are listed as clocked apart. A pointer buffer whose read pointer
       selects ``m_axis_tdata`` was not taken: it drives the port from a
       multiplexer rather than a register and changes the data seen while
       ``m_axis_tvalid`` is low.
     - Sign-off of ``gec_top_1200``: -16.3 ps on 518 endpoints before (r26),
       +2.8 ps after, flat +4.3 ps (r27).
   * - T3
     - The partitions draw about 93% of the current and their drop rose 1.33
       times (0.664% against 0.50%), so the top's 1.86% scales to about
       2.42%, over its 2.25% share, and with the partition's 0.664% the sum
       is about 3.07%, over 3%.
     - high
     - The drop is measured at 1.2 GHz on each layout. The top read 2.241%
       (0.009% within its share) and the partition 0.664%, 2.905% in all, so
       the estimate of 2.42% was high. The planned M8 widening above 2.15%
       was not done in release 3.0 and stands as a weakness.
     - Sign-off's ir at 1.2 GHz at both levels (r27).
   * - T4
     - The second entries load on every take, so a proof that pairs
       registers flags every bit of them while they are invalid, and
       induction fails on a stall longer than its depth. With ``scan_en`` at
       1 the RTL differs from release 2.1's, whose gates then open on every
       edge.
     - medium
     - The fold is proved on its own commit. The output buffer's change is
       covered by the bench and its mutants, as the specification allows
       where registers differ. The checker gave no answer for it (exit 2) in
       modes replace and reset with ``scan_en`` held at 0.
     - ``make fold-equivalence``; the bench and mutants of CI (r26).
   * - T5
     - The broadcast registers took 70 to 120 hold buffers for each ps of
       early lead (runs r21 and r22), so the 353 buffers of headroom under
       1,036 are 3 to 5 ps, and the repair speeds up the same paths.
     - medium
     - The hold buffers are counted by class after each hold repair.
     - ``make hold-buffers-gec_top``: 680 at the top and 630 in the
       partition (r27). A ready margin of 20 ps took the top to 1,275 (r26).
   * - T6
     - The bench runs ``hclk`` at twice the core period, so the chip's ratio
       of 2.4 between 1.2 GHz and 500 MHz is never simulated.
     - low
     - Stated in the specification and the integration notes; the bench is
       locked.
     - None.
   * - T7
     - With three MAC columns the four-parity workload gives 500 beats per
       1,000 cycles and a close right behind a four-parity update takes 7
       cycles. The targets of 1,000 and 6 name no build.
     - low
     - The targets hold for four columns, as in release 1.0; ``make
       sim-mac3`` checks the three-column build.
     - ``make sim-mac3`` (CI).
   * - T8
     - The plan said the trees keep SLVT leaves, but the partition's leaves
       are LVT (release 1.2, for clock power).
     - low
     - The text is corrected.
     - The partition's clock power in sign-off (r27).
   * - U1
     - At power-up on a bus where this slave alone drives HREADY, HREADY is
       low through the reset, so the data phase tracker keeps its random
       start, and a random "own write taken after the rise" is carried out
       with an undefined address and data once the slave leaves reset.
     - high
     - The tracker is cleared while both domains are in reset, as at
       power-up, and marks a phase cut while the core is in reset. The note
       says that with both resets applied the slave forgets its data phase.
     - The bench from random starts and all ones on the netlists (sign-off's
       gatesim), the four-state netlist bench, and the reset_both and
       reset_bus runs.
   * - U2
     - HREADYOUT low in reset also stretches an IDLE data phase with the
       slave selected, so a master outside the fabric reset that parks on
       this slave holds the whole bus for the length of the reset.
     - high
     - Not changed: HREADYOUT low in reset is the interface's behaviour, and
       the four-state netlist bench, which is locked, checks it. The note and
       the integration notes require that a master outside the fabric reset
       does not select the slave while ``hresetn`` is low.
     - None; a system rule in the integration notes.
   * - U3
     - A master whose ``hresetn`` arrives 300 ps before this block's resets
       its HWDATA before the edge that takes the data, while this block's
       synchronizer still sees the pin high, and the write is carried out
       with the reset master's data.
     - medium
     - The note and the integration notes require that ``hresetn`` reaches
       the masters no sooner than this block. Waiting one more edge was not
       taken, since no skew bound would follow from it either.
     - None; a system rule in the integration notes.
   * - U4
     - A reset that takes hold in the first cycle of an ERROR response holds
       OKAY with HREADYOUT low, and the ERROR starts again after the reset.
     - medium
     - Kept, as the reset's outputs are fixed (HREADYOUT low and OKAY); the
       note states that such a response starts again.
     - No run aims at the first ERROR cycle; reset_bus cuts accesses at
       each quarter cycle, ERROR responses among them.
   * - U5
     - With ``hresetn`` applied 1 ns before ``core_rst_n`` rises, the core
       leaves reset before the slave's reset has acted, and a request from
       the slave's power-up state can reach the tables.
     - medium
     - The power-up rule asks for ``hresetn`` low for three ``hclk`` cycles
       when ``core_rst_n`` rises, in the note and the integration notes.
     - The four-state netlist bench runs the two orders that the rule allows.
   * - U6
     - A write whose data were taken with the pin high raises its request
       after the pin fell, and the core can take it just as the slave's
       reset takes hold, against the note's "not yet taken has no effect".
     - low
     - The note counts from the request: an access whose request has risen
       completes intact once the core takes it, and ``DROP_INFO``'s
       exception says the same.
     - reset_fabric (the clear across a fabric reset, taken on the edge
       where the request rose for one cycle) and reset_write_data.
   * - U7
     - A data phase that ends OKAY after the pin fell but before the slave's
       reset took hold was said to end with ERROR.
     - low
     - A cut data phase is one still open when the slave's reset takes hold,
       or taken on an edge with the pin low.
     - reset_bus.
   * - U8
     - "Loaded in the first data-phase cycle" did not say which edge loads
       the address and which the data, nor what an address phase taken in
       reset does.
     - low
     - The note names the edges.
     - reset_bus and reset_write_data.
   * - U9
     - The byte mask was missing from the note's list of what ``hresetn``
       does not clear.
     - low
     - The note speaks of the held bus as a whole.
     - None needed.
   * - U10
     - The minimum reset lengths gave cycle counts of both clocks and one
       time, which disagree away from 500 MHz and 1.0 GHz.
     - low
     - The longer of the two counts is the minimum, and the times are named
       as those of the nominal clocks.
     - None needed.
   * - U11
     - The note gave outcomes for a pin edge right at an ``hclk`` edge, which
       a synchronizer may take either way.
     - low
     - Either neighbouring edge's outcome is allowed there.
     - None needed.
   * - U12
     - "CONFIG writes are refused during a close" is false for the null close
       of an IDLE slot, and the response to a refused write was not given.
     - low
     - The note limits it to the closes of OPEN, REPAIR and FAILED slots, and
       a refused write is answered OKAY.
     - None needed.
