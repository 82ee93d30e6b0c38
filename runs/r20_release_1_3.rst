r20: release 1.3, DROP_INFO as a functional ECO
================================================

Release 1.3 adds the read register ``DROP_INFO`` (interface note, Dropped
beats) as a functional ECO on the routed top of release 1.2 (run r19), with
the partition unchanged in all eight sites. The plan is the specification's
section ECO 1, reviewed before the patch (findings D1 to D13). The runs
below first found how the router's netlist update can carry the change, then
how the new flops can join the strip's tree, and ended in the release run.

Netlist update
--------------

The ECO stage gives the patched netlist of synthesis to the router's own
netlist update (``tools/eco_netlist.tcl``), which keeps every cell whose
signal the new netlist still needs. Three trials on release 1.2's final
database, counted by the update's own report:

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist given
     - Cells that go
     - Cells that come
     - Nets with other pins
   * - r20a
     - the patched synthesis as written
     - 9,077
     - 8,839
     - 16,282
   * - r20b
     - with release 1.2's scan flops and chain hops
     - 298
     - 462
     - 1,416
   * - r20c
     - as r20b, with release 1.2's read multiplexer kept whole in synthesis
     - 58
     - 183
     - 493

In r20a every one of the 8,369 scan flops went back to a plain flop, since
synthesis writes none, and the chains were lost. r20b kept the chains, but
the flat synthesis had built the read multiplexer anew in every bit that
changed, so the update brought 372 of its gates and took out 253 of release
1.2's. The RTL patch then kept the old multiplexer whole (``table_rdata``,
with ``keep``) and put ``DROP_INFO`` behind it, and r20c brought only the
new logic, the last gate of each changed read bit and the cone of bit 1,
which takes the new revision bit of ``ID``. The targets of the specification
(366, 100 and 986) are twice r20c's difference.

Clock leaves
------------

The new flops must hang on leaves of the strip's tree, and each added sink
delays its leaf at the flops already on it, whose hold paths the ECO may not
repair. Worst hold at the end of the ECO stage in its own view at FF
(release 1.2: 6.5 ps), and worst setup at SS there:

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule for the leaf
     - Hold
     - Setup
     - Worst hold endpoint
   * - r20d
     - the nearest leaf buffer
     - 0.8 ps
     - 10.5 ps
     - ``u_in_skid.second_data[511]``
   * - r20e
     - the nearest, each flop already on a leaf counting 20 um
     - 0.0 ps
     - 14.9 ps
     - ``u_in_skid.second_data[380]``, whose clock came 6.0 ps later
   * - r20f
     - as r20e, only leaves whose flops had 16.5 ps or more (8 of 159)
     - 5.2 ps
     - 7.7 ps
     - a scan hop of the repair plan; up to 8 new flops on one leaf
   * - r20g
     - one flop a leaf, leaves whose flops had 8 ps or more
     - -1.2 ps
     - 6.5 ps
     - ``u_in_skid.second_data[312]``, on a leaf that took a flop 85 um away
   * - r20h
     - the estimate of the specification, 4 ps floor, nearest first
     - 2.9 ps
     - 10.1 ps
     - ``u_in_skid.head_data[510]``
   * - r20i
     - as r20h, leaves within 20 um only
     - 2.3 ps
     - 15.0 ps
     - ``u_in_skid.head_data[510]``
   * - r20j
     - leaves within 30 um, the one that keeps the most hold slack
     - 2.7 ps
     - 65.4 ps
     - ``u_in_skid.second_data[456]``

The estimate (the leaf buffer's resistance by its drive, times the new pins
and wire, doubled for the rerouted leaf) gave 4.6 ps for the flop that cost
its leaf's flops 5.1 ps in r20g. r20h passed sign-off's slack at every
corner and mode but failed its clock slew at TT: two flops had gone to
leaves 75 and 131 um away, and ``u_regs.drop_fields[14]/CLK`` read
106.9 ps against the limit of 60. r20i passed the clock checks (+62.4 ps
setup and +2.3 ps hold at sign-off), but the rebuilt cone of
``bridge_rdata[1]`` kept only 15 ps of setup in the flow's view. r20j, the
release's rule, passed the clock checks too, with +81.6 ps and +2.2 ps at
sign-off. In r20j 12 of the 32 flops found no leaf in reach with room and
took the one with the most, which is why hold stays under the floor of
4 ps. r20f kept the most hold, with up to 8 new flops on one leaf and no
bound on their distance, which r20h then failed on, and with the least
setup. It was not signed off.

Other faults found on the way
-----------------------------

- Sign-off's ``electrical`` failed ``port_buffers`` on 21 ports
  (``ahb_haddr[2]`` to ``[5]``, ``s_axis_tuser[15]`` and more): the update
  had joined new gates straight to the ports. The stage now moves such pins
  behind each port's input buffer (32 pins).
- The chain table listed the new flops with the database's escapes
  (``head_user\[0\]``), so the floorplan and scan rules and the scan shift
  check could not find them. The stage writes plain names.
- The four-state check failed on the new ID and on the read of 0x018,
  which release 1.2's bench expects to get ERROR. Its bench is patched too
  (``eco/drop_info_xcheck.patch``).
- The equivalence checker refused the top's reference, which holds x in two
  multiplexers written from case statements, and then its view of the
  partition, whose path ran through the build link. The target sets x as
  don't care and passes the view by its real path.

Release run
-----------

The release run is commit 927d704, from a clean checkout with an empty
build folder. ``make signoff SIGNOFF_RECORD=--record`` passed all 27 lines in
96 minutes, with SIGNOFF PASS for ``gec_slice`` (28 passed), release 1.2's
``gec_top`` (30 passed) and ``gec_top_eco1`` (31 passed; lock, antenna
and record not applicable in a clean clone). Release 1.2's top
database, netlist and DEF came out byte for byte those of run r19, and so did
the partition's 20 files that ``partition-release-gec_slice`` compares.
``make handoff HANDOFF_RUN=r20`` built and checked all 36 views in 79 s.
In the working checkout, ``signoff run --release`` gave SIGNOFF PASS for
``gec_slice`` (30 passed) and SIGNOFF PASS (33 passed, with lock, goals, faults and record) for ``gec_top_eco1``.

ECO stage (``build/gec_top_eco1/eco/summary.txt``):

.. code-block:: text

   ECO patch: 493 nets with other pins, 183 cells added, 58 removed (2 of them with a new function under their old name)
   ECO patch: 32 pins of new gates moved from ports to the ports' input buffers
   ECO placement: new gates, 151 cells in x 140.7 to 330.3 um, y 1.1 to 21.6 um
   ECO placement: u_in_skid, 12 cells in x 207.1 to 216.4 um, y 1.6 to 3.8 um
   ECO placement: u_regs, 20 cells in x 151.8 to 232.3 um, y 3.5 to 11.3 um
   ECO placement: 183 new cells legalized, largest move 1.7 um, mean 0.3 um
   ECO clock: 32 new flops on 15 leaves
   ECO scan: 12 flops of u_in_skid join chain 35 between u_reg_core.bridge_rdata[21]$_DFFE_PP_ and u_reg_core.bridge_rdata[7]$_DFFE_PP_, length 1181 to 1193
   ECO scan: 20 flops of u_regs join chain 35 between u_in_skid.second_data[502]$_DFFE_PP_ and u_in_skid.head_data[499]$_DFFE_PP_, length 1193 to 1213
   ECO after the patch: setup -335.6 ps, hold -12.3 ps, limit violations 61
   ECO repair round 1: 498 touched nets free, 33292 nets and 31583 cells held
   ECO repair round 1: setup 65.5 ps, hold 2.7 ps, limit violations 0
   ECO end: 192 cells added, 58 removed, 507 nets with other pins
   router violations: 0

The patch itself left long new nets undriven by any repair (setup -335.6 ps
and 61 slew violations before the first round), which the first repair round
on the touched nets mended. Rounds 2 and 3 changed nothing more: the worst
hold endpoints lie on nets that the ECO may not touch.

Frozen check of ``gec_top_eco1``, from sign-off's report:

.. code-block:: text

   frozen: pass, 7 items
     ports       pass  0 changes
     pins        pass  0 changes
     pin_order   pass  0 changes
     outline     pass  0 changes
     placement   pass  0 changes
     clock_tree  pass  0 changes
     listed      pass  0 frozen.except names that match no change
     note: placement: frozen.except allows 58 changes
     note: clock_tree: frozen.except allows 32 changes
   figures: cells_added 192, cells_removed 58, cells_resized 0, cells_moved 0, nets_rerouted 856

The picture shows the middle of the strip (x 135 to 335 um, y 0 to 24 um)
on the routed ECO'd top: release 1.2's cells grey, fillers light, the new
gates red and the new flops blue (``make picture``).

.. image:: ../doc/images/gec_top_eco1_area.png
   :width: 800
   :alt: The ECO's new cells in the middle of the strip

.. list-table:: Before and after: release 1.2's top (r19) and the ECO'd top (r20)
   :header-rows: 1

   * - Figure
     - r19 ``gec_top``
     - r20 ``gec_top_eco1``
   * - Cells at synthesis (sign-off's count)
     - 23,136
     - 23,673
   * - Placed cells, top's own
     - 31,403
     - 31,537 (192 added, 58 removed)
   * - Nets rerouted (frozen check)
     - \-
     - 856
   * - Setup slack at sign-off, worst of both modes and three corners
     - +103.2 ps
     - +81.6 ps
   * - Hold slack at sign-off
     - +5.0 ps
     - +2.2 ps
   * - Flat timing, setup at SS and hold at FF
     - +94.1 and +7.0 ps
     - +65.4 and +4.9 ps
   * - Power at the workload (goal 218.54 mW)
     - 216.00 mW
     - 216.04 mW
   * - Clock power
     - 3.69 mW
     - 3.71 mW
   * - Cell area (goal 5,400 um2)
     - 5,194.3 um2
     - 5,214.3 um2
   * - Hold buffers placed (bound 3,000)
     - 2,068
     - 2,072
   * - Static IR drop (share 2.0%)
     - 1.86%
     - 1.86%
   * - Strip mean clock arrival at SS (bound 400 ps)
     - 315.5 ps
     - 316.2 ps
   * - Partition offsets at SS and FF (bound +/-20 ps)
     - +10.6 to +13.0 and +3.8 to +9.9 ps
     - +10.6 to +12.5 and +3.8 to +9.5 ps
   * - Chain lengths of the top's ``core_clk`` chains
     - 1,181 to 1,182
     - 1,181 to 1,182, chain 35 1,213
   * - SLVT share, final DEF
     - 889 of 31,403
     - 899 of 31,537
   * - Bench, coverage, mutants
     - 12 runs; 99.3% lines, 98.5% branches; 28 of 30, 20 of 20
     - 12 runs; 99.3% lines, 98.6% branches; 28 of 30, 20 of 20

The two surviving mutants are release 1.2's (a reset taken off
``u_out_model``'s fold stage and a clock gate held open in bank 3's update
path of ``u_slice7``). The bench's own toggle count, in Verilator, reached
95.75% of 27,636 points, with every TAG, CAUSE and TAG_RESERVED bit both
ways.

Seen to fail once: ``partition-release-gec_slice`` with ``PARTITION_FAULT=1``
(one byte of the database changed), ``equivalence-gec_top_eco1`` on release
1.2's routed netlist against the patched RTL (``NOT-EQUIVALENT``, at
``ahb_hresp``), and the patched four-state bench expecting release 1.2's ID.

Not run or not checked: no crosstalk analysis, as before; the hold gap of
the ECO'd top between the flow's view and sign-off was not measured with
``make hold-gap-gec_top`` (the flow's view read 2.7 ps and sign-off 2.2 ps
at FF); the Python model's patch is tested by its own tests only, since the
bench does not read the model.
