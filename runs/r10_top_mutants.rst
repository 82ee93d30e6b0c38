r10: mutants of the top level
=============================

The top's mutant check first stopped before drawing anything: with no mutant
on, no run passed on the design as the mutation flow reads it. Its simulator
ignored the negative base that Yosys writes for the variable part-select on
the left of the slot-state update (``slot_state_q[2 * head_slot +: 2] <= ...``),
so SLOT_STATE read zero and closes misbehaved. A six-line reproduction showed
it, and the four-state simulator read the same netlist correctly. The RTL now
writes each slot's register pair on its own, with the same function.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 189 s
           note: survivor 13 (all): rtl/gec_out_model.v:20: u_broadcast0.core_reset_n stuck at 1 in 'if (!core_reset_n) begin', in the logic of u_out_model.stage1_fold
           note: survivor 15 (all): rtl/gec_clock_gate.v:9: u_slice7.stage2_update[3] stuck at 1 at pin ENA of u_slice7.u_bank3.u_update_gate.u_icg

28 of 30 mutants over all modules and 20 of 20 in control logic are caught.
Two survive, and no test within the specification can catch them:

- Survivor 13 removes the reset of the middle register of the output model's
  three-stage fold pipeline. Its input is reset, so after one cycle of reset
  the register holds zero anyway. It would show only with a reset of one
  cycle, below the specified minimum of 16.
- Survivor 15 holds a clock gate's enable at 1. The gated bank register then
  loads every cycle, but it is read only when its bank was updated, so only
  power changes.

The bench's earlier sweeps (before this fix, on a corrected copy of the
netlist) caught mutants in the repair-plan wait after a mask write and lost
resets of the registers and tables, by a race of a repair opening against a
mask write and a read-back of every register after a mid-stream core reset.
