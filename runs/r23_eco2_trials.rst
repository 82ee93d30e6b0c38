r23: the ECO of release 2.1 on release 2.0's routed top
=======================================================

The ECO stage (``make eco-gec_top_eco2``) ran twelve times on a copy of run
r22's build, about two minutes a run on 8 threads, each judged on its own
timing report and on sign-off's frozen check. Every run kept all 92,961
start cells with their masters and places. The findings below shaped the
stage, and the last run went through sign-off.

Read path
---------

The first run put an AO21 behind the AO32 that holds each read data bit
(D = access_valid & term | old D). The spare clusters lie about 20 um from
the registers, and the path took the AO32's load and a second gate:

.. code-block:: text

   ECO path: u_reg_core.bridge_rdata[0]$_DFFE_PP_/D slow setup slack 1.1 ps
     60.45 1183.45 v _26253_/Y (AO32x1_ASAP7_75t_L)
     70.94 1254.39 v spare_017_and_or_0/Y (AO21x1_ASAP7_75t_R)

The read multiplexer ends in an AND gate of inverted partial ORs, so the
term now goes, inverted, into the root input that keeps the most slack once
its route runs by way of the spare (2.5 ps for each um of detour, from this
run). Bit 0 then read 105.4 ps and bit 18 106.3 ps, against 105.1 and 107.3
ps in release 2.0.

The second run took VALID's inverse from ``drop_valid``'s QN, with a 30 um
branch to the cluster. The other field bits of word 6 start their read path
there, and the top's worst setup fell from 62.8 to 38.1 ps:

.. code-block:: text

   u_reg_core.bridge_rdata[12]$_DFFE_PP_/D   38.07 (MET)
     4  9.79  160.80  151.18  486.47 ^ u_regs.drop_valid$_DFFE_PP_/QN
   release 2.0, same endpoint: 102.60 (MET), QN load 4.02 fF, 111.60 ps

Every spare input now takes the buffered copy of its signal that passes
nearest the spare, and the worst setup stayed at 62.8 ps from then on.

Scan hop
--------

The nearest chain hop to ``spare_006_flop_0`` ran between two
``u_in_skid.second_data`` flops on an early tap, 50 ps ahead of the strip
leaf that clocks the spare:

.. code-block:: text

   ECO path: spare_006_flop_0/SI fast hold slack -9.2 ps from u_in_skid.second_data[483]$_DFFE_PP_/QN

A hop now needs both flops within 10 ps of the new flop's clock. The flop
joined chain 37 between ``plan_count[1]`` and ``plan_count[0]`` (hold 36.2
and 37.4 ps at FF).

Frozen layers
-------------

The first full reroute of every changed net left 55 nets rerouted and moved
wires on M6 and M7 (``signoff run --only frozen``):

.. code-block:: text

   fail layer/V5: 9 changes: _11673_ (VIA56 gone from 164.316 15.12), _12016_ (VIA56 new at 214.572 10.32), ...
   fail layer/V6: 3 changes: _17145_ (VIA67 new at 211.984 8.656), net4643 (VIA67 gone from 143.056 10.448), ...

- Nets that only gain a pin now keep their wires, and only nets that lost a
  pin are routed again. Reset, select 6 & VALID and select 0 still moved:
  a net that gains a branch is routed again whole by the global router's
  incremental mode, which the stage limits to M2 to M5, so its wires above
  M5 go.
- A detailed router limited to M5 reads every wire above as a violation:
  216,065 violations, setup -28.5 ps and hold -12.0 ps, so that limit was
  dropped at once.
- Each spare input now takes a copy of its signal with no wire above M5.
  Reset has one (``_11153_``). Select 6 & VALID has one net with M6 wires,
  so ``spare_003_inv_0`` and ``nand_0`` rebuild it from ``register_select[6]``
  and VALID. Every copy of select 0 has wires on M6 or M7, so
  ``spare_003_flop_0`` takes ``register_select[0]``'s next state and gives
  a copy of its own.
- One neighbour still moved: ``_12744_``'s via stack to M6 shifted by one
  track, beside ``spare_006_nand_1``, whose pins abut ``rebuffer4439``'s
  input. Routing on M2 to M4 alone did not help. The next state was written
  without ``nand_1`` (two inverters, a NOR, the AND-OR and the OR-AND, with
  bit 18's term in the AO22), and the frozen check passed.

Equivalence
-----------

Sign-off's equiv and rtl checks prove the ECO'd netlist equal to the
resynthesized patched RTL and to the RTL. The equivalence checker did not:

.. code-block:: text

   replace:          INCONCLUSIVE (exit 2): no relation between the registers was found; name the reset ...
   settled:          INCONCLUSIVE (exit 2): no relation between the registers was found
   reset, both:      INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found
   replace, settle 2: INCONCLUSIVE (exit 2)
   settled, with a middle netlist that reads register_select[0] in place of the copy: INCONCLUSIVE (exit 2)
   diagnosis: registers without partner (none found): candidate spare_003_flop_0

From any power-up the copy and its original may differ for one edge, so
only a claim that lets the first edges go (mode settled) can hold; the
checker still pairs no register with the copy. Against release 2.0's RTL it
finds the difference (``NOT-EQUIVALENT``, exit
1), so ``ECO2_EQ_FAULT=1`` passes. The miss stands in ``signoff/pending``
(``eqcheck-gec_top_eco2``).

Before and after
----------------

.. list-table:: Release 2.0 (run r22) against the last ECO run (r23)
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - Cells added, removed, moved, resized
     - \-
     - 0, 0, 0, 0
   * - Nets with other pins, nets rerouted (bound 150)
     - \-
     - 26, 30
   * - Spares used, full clusters left, spare share
     - none, 21, 0.58%
     - 11, 18, 0.56%
   * - Chains 33 and 37
     - 1,186 flops each
     - 1,187 flops each
   * - Sign-off setup and hold, top
     - +71.9 and +3.1 ps
     - +71.9 and +3.1 ps
   * - Flat timing, setup at SS and hold at FF
     - +62.8 and +5.6 ps
     - +62.8 and +5.6 ps
   * - Power, IR drop, cell area of the top
     - 217.23 mW, 1.86%, 5,132.2 um2
     - 217.24 mW, 1.86%, 5,132.2 um2
   * - Hold buffers, top
     - 683
     - 683

Sign-off of ``gec_top_eco2`` on this build passed 32 checks, frozen, equiv,
rtl, gatesim, mutants (28 of 30, 20 of 20), drc and lvs among them, and
failed only the record, which the release run writes. The bench's MULTIPLE
cases passed on RTL and on both netlists.

Not run or not checked: crosstalk, as before; the hold gap between the ECO
stage's view and sign-off was not measured again, since no hold repair ran.
