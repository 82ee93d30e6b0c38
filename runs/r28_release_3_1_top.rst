r28: the top laid out anew for release 3.1
==========================================

The three RTL fixes of release 3.1 change the top's netlist, so the top was
placed, clocked and routed again from release 3.0's flow on 8 threads. The
partition's sources and scripts are release 3.0's, and its build was taken
over unchanged. Each trial below restarted from the stage that its change
touched, and each was judged at global routing or on the ECO stage's
routed timing, then by sign-off's ``slack``, ``clocks`` and ``electrical``
checks and the own clock-figure checks.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - release 3.0's flow on the fixed RTL
     - global routing left one gcell edge one track over its capacity, at
       x 245 um, y 9.7 to 17 um, in the register block; no detailed route
   * - b
     - the read multiplexer's cells legalized with one more site each side
     - no overflow, 0 router violations; ECO end -4.8 ps, all on
       ``m_axis_tready`` to ``u_out_skid.tag_output[*]``
   * - c
     - the tag registers' own slacks counted in the leaf delays
     - ECO end +4.0 ps; sign-off's ``electrical`` failed: ``m_axis_tready``
       drives two gates with no buffer
   * - d
     - a buffer at that port in the ECO stage
     - ECO end +1.4 ps, 35,573 cells (2,200 more than release 3.0's)
   * - e
     - the port buffer after the tree, before the first repair
     - ECO end +4.7 ps, 36,127 cells
   * - f
     - the tracker fix of the review (U1), so a new synthesis
     - ECO start +16.6 ps, no leaf delayed, 33,261 cells; partitions trail
       the strip by +20.1 to +28.4 ps at SS, over the 20 ps bound
   * - g
     - one more delay-line stage per column where they trail by over 19 ps
     - +6.4 to +14.7 ps at SS, -2.1 to +8.4 ps at FF; ECO end +15.3 ps;
       ``electrical`` failed on ``s_axis_tdata[514]``, whose buffer global
       routing's setup repair took out
   * - h
     - that port's buffer put back in the ECO stage
     - ``electrical`` passed; ``slack`` failed hold at FF by 7.2 ps from
       ``s_axis_tdata[514]`` to ``u_in_skid.head_data[514]``
   * - i
     - brackets kept out of the port buffer's instance name
     - sign-off's ``slack``, ``clocks``, ``electrical`` and ``parasitics``
       pass at 1.2 GHz

The register block's overflow sat where the read multiplexer's AND-OR cells
pack over a column of the M5 straps' via stacks. The flow already spreads
the strip thin for the front end's wires there, and the new placement put
112 of the multiplexer's OA332 cells in a 14 by 15 um window, against 84 in
release 3.0's. One more site of padding on each side of its 1,216 cells
cleared the overflow and cost no timing.

The tag registers failed setup because their leaves were chosen for the
output words only: on this layout their own ready paths needed the delay,
and their own output paths (``m_axis_tuser``, ``m_axis_tlast``) could pay
for it. Counting their slacks with the words' closed them.

Placement folds ``m_axis_tready``'s port buffer into the gates behind it on
both release 3.0's layout and this one, and release 3.0 passed only because
a later repair left an inverter at the port. The buffer is now put in after
the tree, so that the big repair of global routing times the ready through
it; put in at the ECO stage it took a repair of 7,207 nets and 2,200 more
cells. The ECO stage puts back any port buffer that a later repair took out.

With the U1 fix the new synthesis closed before the ECO stage, so no output
leaf was delayed, and the strip, whose mean the delayed leaves used to pull
later, stayed early. The ECO stage now adds a stage to each column's delay
line when the partitions trail by more than 19 ps, which moves the strip's
and the early taps' registers together and leaves the partitions' pins.

The hold miss of trial h was not real. The buffer's instance name took the
port's bus brackets, which the netlist and the parasitics spell apart, so
sign-off found neither the port's net nor the buffer's output net in the
SPEF (STA-1648 and STA-1650) and timed both without wire. The ECO stage's
own view of the path, with its 21.6 fF wire, kept +45 ps of hold.

.. code-block:: text

   [WARNING STA-1648] .../FF.spef line 219070, instance port_buffer_s_axis_tdata\[514\]15401:A not found.
   [WARNING STA-1650] .../FF.spef line 219074, net port_buffer_s_axis_tdata\[514\]15401 not found.

Port registers clocked apart
----------------------------

Sign-off matches the names of ``[[timing.offset]]`` with ``*`` as the only
wildcard. Patterns with ``?`` or a character class matched no register,
which sign-off reports as an error, so the first stage is listed by its bus
bits (``u_in_skid.head_info[0]*`` and so on, without bit 10) and the ECO
stage's list gives whole names.

Before and after
----------------

Trial i against release 3.0's top (run r27), at 832 ps. The ECO and flat
figures are the flow's own; the others are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (r27)
     - Trial i (r28)
   * - Setup at SS, sign-off and flat (ps)
     - +2.8, +4.3
     - +13.9, +13.4
   * - Hold at FF, sign-off and flat (ps)
     - +3.8, +5.6
     - +3.7, +4.9
   * - Port registers from the mean, unlisted (ps)
     - 46.3 over 41.6 on a tag register, most exempted
     - 19.8, with 2,139 first-stage registers listed
   * - Partition offsets at SS and FF, flat (ps)
     - +14.0 to +18.5; +3.6 to +11.4
     - +6.5 to +14.8; -2.6 to +8.6
   * - Strip mean ``core_clk`` at SS and FF; AHB mean ``hclk`` (ps)
     - 305.1, 204.2; 90.5, 52.9
     - 310.8, 208.7; 87.0, 51.2
   * - Hold buffers; SLVT share
     - 680; 12.1%
     - 488; 14.0%
   * - Output words on SLVT flops; delayed leaves
     - 90; 76
     - 0; 0

The strip's mean at SS lies 2.5 ps inside its window of 303.3 +/- 10 ps, and
the AHB mean 2.2 ps inside its window of 94.8 +/- 10 ps; both pass, with
little room.
