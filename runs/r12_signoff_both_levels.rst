r12: both levels rebuilt by make signoff, and RTL freeze
=========================================================

``make signoff`` was run twice from a clean checkout with an empty build
folder, on 8 threads. It takes both levels to GDS, the ECO stages included,
runs ``signoff run`` on the partition and then on the top, and then the
project's own checks. Both layouts came out byte for byte the same as those of
r08 and r11, because the changes before these runs left the netlists alone.

RTL freeze
----------

The RTL is frozen at commit d676074. Its last change made the output FIFO's
full check wait for a first reset, after the top's gate-level runs had seen it
fire in ``u_slice3`` from a random start state (r11). The check is simulation
only, and synthesis writes the same netlist as before. From here on an RTL
change needs a reason from a report, a review or a failing test.

Changes before the runs
-----------------------

- The partition's shift-mode minimum port delays stay at their func values
  (-20 ps in, -50 ps out). With 0 ps, flat timing in r11 missed the partition's
  ``out_data`` minimum by up to 28.1 ps. Only the maxima widen to 5 ns.
- The final step of each level now has its database as the make target. A new
  placement empties the flow's folder, and when the later stages came out the
  same the old stamp hid the missing database from the abstract step.

First run
---------

The first run (commit 00200ad) gave SIGNOFF PASS on the partition, but its
make line failed, because the verdict test expected the verdict alone on the
last line. The top's run failed power, ir and levels, which read the
partition's report from a folder that only a hand run had written, and record,
whose pending row had nothing left under it. Every other check passed.
The project's own checks all passed. Each was fixed in the configuration or the
Makefile, and the run was repeated.

.. code-block:: text

   SIGNOFF PASS gec_slice: 26 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, goals, faults, record
   ERROR power   error run: macro.report: there is no file
                 build/gec_slice/signoff_full/report.json
   FAIL  record  fail pending/*: nothing fails under the pending row
                 gec_top:record: remove the row
   SIGNOFF FAIL gec_top (not signed off): 25 passed; failed: power, ir,
     levels, record

Second run
----------

The second run (commit 11e4113, 50 minutes on 8 threads) passed every line.
Each level's sign-off ran with ``--record``, which wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  gds-gec_slice                231 s
   PASS  gds-gec_top                  110 s
   PASS  signoff-gec_slice            383 s
   PASS  signoff-gec_top             1862 s
   PASS  power-sum-gec_top              1 s
   PASS  check-gec_slice                2 s
   PASS  check-gec_top                 32 s
   PASS  equivalence-gec_slice          7 s
   PASS  flat-gec_top                  24 s
   PASS  scan-gec_slice                 2 s
   PASS  scan-gec_top                   3 s
   PASS  xcheck-gec_slice               2 s
   PASS  xcheck-gec_top                 6 s

Lines of the top's sign-off report:

.. code-block:: text

   PASS  power        4 of 4 items passed, 413 s
           note: each gec_slice counts with the 25.23 mW of its own run
   PASS  gatesim      24 of 24 items passed, 572 s
   PASS  ir           2 of 2 items passed, 591 s
           note: static, with ideal supplies: VDD at the 612 points of power.sources
   PASS  mutants      2 of 2 items passed, 1292 s
           note: survivor 13 (all): rtl/gec_out_model.v:20: ...
           note: survivor 15 (all): rtl/gec_clock_gate.v:9: ...
   PASS  drc          3 of 3 items passed, 1856 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS gec_top: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, faults, record
   SIGNOFF PASS gec_slice: 26 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, goals, faults, record

.. list-table:: Figures of the second run
   :header-rows: 1

   * - Figure
     - gec_slice
     - gec_top
   * - Setup slack over both modes and three corners
     - +104.5 ps
     - +88.8 ps
   * - Hold slack
     - +8.7 ps
     - +3.6 ps
   * - Static IR drop (share)
     - 0.89% (1.0%)
     - 1.86% (2.0%)
   * - Power at the workload
     - 25.23 mW
     - 218.14 mW (16.30 mW of its own)
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.3%, 98.5%
   * - Cells at synthesis, placed
     - 13,942, 18,087
     - 23,124, 37,598 (134,592 over both levels)
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - SLVT cells in the routed netlist
     - 64 of 18,087 (0.4%)
     - 1,102 of 37,598 (2.9%)

Flat timing across both levels (``make flat-gec_top``) meets every partition
port budget in all eight sites in both modes:

.. code-block:: text

   run            setup_ps    hold_ps  unannotated
   func_slow          71.4       30.5            0
   func_fast         259.8        8.1            0
   shift_slow        658.3       30.5            0
   shift_fast        839.9        8.1            0
   PASS  every partition port meets its budget and has flat slack in all eight sites

.. list-table:: Worst margins of the 2,456 timed partition port paths in each run
   :header-rows: 1

   * - Run
     - Budget max margin
     - Budget min margin
     - Worst port path hold
   * - func, SS
     - 44.0 ps (``u_slice3`` ``cmd_word[1]``)
     - 21.9 ps (``u_slice6`` ``out_data[1]``)
     - 156.3 ps
   * - func, FF
     - 232.4 ps (``u_slice3`` ``out_data[10]``)
     - 35.9 ps (``u_slice2`` ``core_rst_n``)
     - 66.8 ps (``u_slice6`` ``out_data[0]``)
   * - shift, SS
     - 4,594.0 ps
     - 21.9 ps (``u_slice6`` ``out_data[1]``)
     - 156.3 ps
   * - shift, FF
     - 4,782.4 ps
     - 35.9 ps (``u_slice2`` ``core_rst_n``)
     - 66.8 ps

With the shift minima at their func values, the shift runs' minimum margins
equal the func ones, where r11 had missed by 28.1 ps. The scan ports and
``out_valid`` have no register of the top at their far end in func, and are
left out as the constraints intend.

Own checks seen to fail
-----------------------

- Scan shift: with the SI nets of two flops of chain 0 swapped in a copy of the
  partition netlist (``make scan-gec_slice SCAN_FAULT=1``), chain 0 fails, and
  the check reports that its data fits a length of 624.
- Four-state reset check: runs that never apply ``hresetn`` or ``core_rst_n``
  (``XCHECK_PLUSARGS=+no_reset=hresetn``) fail, with the slave or stream outputs
  unknown on every edge.
- Power sum: a partition report with 1% more power fails by 2.02 mW.
- Equivalence: one XOR cell of the synthesized partition swapped for an XNOR
  gives NOT-EQUIVALENT (exit 1), with that cell named as the suspect.

Not judged, and weaknesses
--------------------------

- ``lock`` is not applicable in a clean checkout outside the working folder.
  In the working checkout ``signoff run --only lock`` passes at both levels.
- The scan shift and four-state checks run without delays, so they show no
  shift hold problem. Sign-off's ``shift`` mode times those paths.
- The kit has cell models for its RVT cells only. Both netlist checks run
  renamed copies for the LVT and SLVT cells.
- The four-state check found that a fabric reset applied 14 ns or more after
  the core has left reset leaves ``CONFIG`` unknown, because the bridge's
  request starts from the undefined bus. The interface note now requires
  ``hresetn`` low before ``core_rst_n`` rises at power-up. No check holds the
  integrator to this order.
- Two mutants of the top survive (r10): a reset removed from a register whose
  input is already reset, and a clock gate held open on a register that is only
  read after an update. Neither changes a port within the specified reset
  lengths.
- The SRAM has a typical view only, so its arcs, its power and the IR drop are
  estimates. The top's IR drop assumes a 16 um pad over each bump.
