   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  lvs          7 of 7 items passed, 94 s
   PASS  crossings    2 of 2 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  macros       7 of 7 items passed, 200 s
   PASS  rtl          6 of 6 items passed, 242 s
   PASS  parasitics   3 of 3 items passed, 246 s
   PASS  electrical   13 of 13 items passed, 246 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  corners      11 of 11 items passed, 246 s
   PASS  routing      6 of 6 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 397 s
   PASS  bench        15 of 15 items passed, 432 s
   PASS  power        3 of 3 items passed, 456 s
   PASS  ir           2 of 2 items passed, 537 s
   PASS  exceptions   3 of 3 items passed, 565 s
   PASS  clocks       10 of 10 items passed, 565 s
   PASS  constrained  19 of 19 items passed, 565 s
   PASS  sdc          20 of 20 items passed, 565 s
   PASS  drc          3 of 3 items passed, 592 s
   PASS  gatesim      24 of 24 items passed, 628 s
   PASS  mutants      2 of 2 items passed, 637 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures of the run: setup slack 104.5 ps and hold slack 8.7 ps over both
modes and the three corners, 25.23 mW at the workload, IR drop 0.89% of the
1.0% share, 0 router and 0 DRC violations, coverage 100% of lines and
branches, mutants 30 of 30 and 20 of 20, 96 gate-level runs from four starts.
The SRAM has a typical view only, so the SRAM arcs, power and IR drop are
estimates.

Not judged by this run: flat timing across both levels, the scan shift
simulation through every chain, and the four-state check of the control
outputs, which the project's own scripts must cover.
