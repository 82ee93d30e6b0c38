r07: first full bench pass against the RTL
==========================================

The testbench was written from the interface note alone and first run against
the complete RTL in Verilator with sign-off's options.

Its first version compiled to 142 MB of C++ in one function and took 9 minutes
and 18 GB to build, because Verilator copies a task's body into every place
that calls it, and the bench called its stripe, beat and GF helpers from
hundreds of places. Moving the long steps into one shared process brought it
to 13.6 MB and a build of about 1 minute 40 seconds.

Ten of the twelve runs passed. The figures of the workload run were:

.. code-block:: text

   FIGURE update_beats_per_kcycle 1000
   FIGURE close_beats_per_kcycle 1000
   FIGURE close_latency_cycles 6

The runs ``reset_fabric`` and ``reset_both`` failed in every step:

.. code-block:: text

   450.5 ns: ERROR word 47454301 after fabric reset at step 0, old 4951df84 new b6ae207b
   492.5 ns: ERROR LOST_MASK 00000003 (response 0) in the first cycle after both resets

An access started in the first ``hclk`` cycle after ``hresetn`` rose completed
with OKAY and no wait state and returned the last read data. The slave's reset
is synchronized, so it still held the slave in reset for two edges, with
``ahb_hreadyout`` high as the AHB-Lite convention asks, and the transfer
completed with nothing done. The slave now holds ``ahb_hreadyout`` low in reset,
so the master's address phase waits until the slave leaves reset, and the
interface note states this departure from the convention.

Three points of the interface note were made exact at the same time, because
the bench and the RTL had read them differently: the edges on which each
stream enters and leaves reset, the close latency of a three-column build
behind a split beat (7 cycles), and the AHB behaviour in reset. A build with
``GEC_MAC_COLUMNS`` = 3 gave ``update_beats_per_kcycle`` 505, the half rate that
the specification states for four parity rows, with close latency 7.
