r26: first layouts of the 1.2 GHz grade
=======================================

Both levels were built at 832 ps from the folded RTL (``GRADE`` 1200 in
both SDCs), on 8 threads. The partition took 4.5 minutes to GDS and the top
4 minutes from placement to GDS. The top's trials ran to global routing in
a copy of the checkout, on release 2.1's routed partition views, and were
judged by the stage report's failing endpoints, sorted into the
specification's classes by ``scripts/path_classes.py``.

Partition
---------

The partition closes at 832 ps as built. Sign-off of ``gec_slice_1200``
passed 29 checks and failed only the record, which needs a run with
``--record``:

.. code-block:: text

   setup_slack_ns=0.035322 hold_slack_ns=0.00375 power_mw=30.332 cell_area_um2=2712.7
   ir_drop_pct=0.664 (limit 0.75) period_ns=0.832 synth_cells=14165
   SIGNOFF FAIL gec_slice_1200 (not signed off): 29 passed; failed: record

Top trials at global routing
----------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Endpoints
     - Worst (ps)
     - Classes left
   * - 1
     - release 2.1's RTL built at 832 ps
     - 17
     - -110.2
     - clock-gate enables (15), ``m_axis_tready`` (1), shard input (1)
   * - 2
     - output words on a data enable, second entries on every take
     - 781
     - -28.1
     - ``m_axis_tready`` into the output words (780)
   * - 3
     - repair at high effort, with area priced up and every reachable end
       closed
     - 614
     - -36.7
     - the same; dropped
   * - 4
     - the ready written to select last in the RTL
     - 781
     - -28.1
     - unchanged: synthesis maps the same netlist
   * - 5
     - long late nets widened by the repair
     - 781
     - -28.1
     - unchanged; dropped

Trial 1 showed that building at 832 ps closes ten of the eleven classes of
run r25. The output buffer's gates took ``m_axis_tready`` at their enable,
whose check sits at the gate's clock pin, 124 ps ahead of the registers,
with 57 to 67 ps of setup in RVT:

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by core_clk)
   Endpoint: u_out_skid.g_lane[6].u_output_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
     1038.9 ^ u_out_skid.g_lane[6].u_output_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
      -67.3  941.6   library setup time
     -110.2   slack (VIOLATED)

From trial 2 on, the ready ends at 1,024 register inputs across the 459 um
strip, from its pin at 250 um. The worst path spends 186 ps from the pin to
the last inverter of the tree (fanout 51, 97 ps of slew) and 88 ps in the
final NOR2 and AO331:

.. code-block:: text

     839.3 ^ m_axis_tready (in)
    1025.6 ^ rebuffer6773/Y (INVx4_ASAP7_75t_SL)   fanout 51, slew 96.7
    1052.3 v _30967_/Y (NOR2xp67_ASAP7_75t_L)
    1113.2 v _30968_/Y (AO331x1_ASAP7_75t_R)
    1085.2   data required time
     -28.1   slack (VIOLATED)

A probe that swapped every cell on the failing paths but the flops to SLVT
gained 3.6 ps, and repair after it 1.8 ps more, so the class is set by the
tree's wire and fan-out, not by thresholds. The output paths from the same
registers keep only 6.2 ps at global routing, so the registers cannot simply
be clocked later.

Top, routed
-----------

With the partition rebuilt at 832 ps, the top's flow read -32.1 ps at
global routing and -14.7 ps after the ECO stage, with hold at +5.6 ps and no
router violation. The strip's mean ``core_clk`` arrival is 299.0 ps at SS
in the stage's extraction. The pins and bumps equal release 2.1's
(``top_pins.py``: 2,295 signal pins, the supply straps and 144 bumps).

.. code-block:: text

   class                                    endpoints  worst_ps   total_ps
   output ready input                             456     -14.7    -2948.5
   shard input, first stage                         1      -9.1       -9.1

The output words lie from 7.8 ps before to 20.9 ps after the strip's mean,
so the misses are not an early clock. Their output paths, from the same
registers, keep very different slack by lane:

.. code-block:: text

   lane              0      1      2      3      4      5      6      7
   output path    71.7   67.4   55.7   22.6    3.2   20.9   51.3   36.4
   ready path    -12.1  -11.4  -14.7  -14.5  -10.8  -10.5   -5.2   -9.6

Sign-off of ``gec_top_1200`` on this layout failed only the slack check
(``m_axis_tready`` into ``g_lane[2].output_word[2]``, -16.3 ps, 518
endpoints) of the checks that finished. Its IR check passed at 1.2 GHz.

Closing the top
---------------

Three changes closed the top, each judged on the routed top's ECO stage,
which takes about two and a half minutes on 8 threads:

- The ECO stage puts the output words whose output path keeps less than
  40 ps on the SLVT twin of their flop (90 flops), and gives each clock leaf
  whose words miss setup from the ready delay buffers ahead of its driver,
  as many as the miss needs plus 3 ps and as the output paths can pay for
  down to 3 ps (73 leaves). Setup went from -19.8 to +2.9 ps at the end of
  the stage, with hold at +5.5 ps and no router violation.
- The four first-stage registers that decode more than eight input ports
  moved off the early taps. The shard input left at -9.1 ps closed with it.
- The AHB registers' mean ``hclk`` arrival was 69.6 ps at SS against
  release 2.1's 94.8 ps. One ``BUFx4_ASAP7_75t_SL`` at the root of the
  fabric clock's tree, put in by the ECO stage, brought it to 90.5 ps at SS
  and 52.9 ps at FF. The leaf delays brought the strip's mean to 304.6 ps
  at SS and 203.9 ps at FF, against 303.3 and 203.3 ps.

A ready margin of 20 ps, tried so that flat timing would pass too, took the
top to 1,275 hold buffers (bound 1,036), flat setup to -10.9 ps and 18
partition outputs of ``u_slice2`` below their hold budget, because the
delayed output words capture the partitions' outputs later. It was taken
back.

Flat timing
-----------

With the 3 ps margin the top's own sign-off met setup, but flat timing read
-6.9 ps at SS on the same ready paths. Read flat, the constraints' helper
takes the mean arrival over every register, the partitions' included, which
lies 10 to 15 ps after the strip's, and so took that much from every input
of the top. The top's sign-off, where the partitions are macros, and the
chip, which balances its clock to the strip's mean, count the top's budgets
from the strip. ``flat_timing.tcl`` now sets the top's port delays again
from the strip register at the strip's mean, with the values of the file,
and flat timing reads:

.. code-block:: text

   run            setup_ps    hold_ps  unannotated
   func_slow           4.3       20.6            0
   func_fast         115.0        5.6            0
   shift_slow        538.6       20.6            0
   shift_fast        697.5        5.6            0
   PASS  every partition port meets its budget and has flat slack in all eight sites

These flat figures are of a build at 4 threads; the release run (r27) is
built at 8.

Release 2.1's insertion delays
------------------------------

On release 2.1's routed top (r24's build, its own extraction) the strip's
mean ``core_clk`` arrival is 303.3 ps at SS and 203.3 ps at FF, and the
AHB registers' mean ``hclk`` arrival 94.8 ps at SS and 55.2 ps at FF. The
clock figures check holds the new layouts to these within 10 ps.
