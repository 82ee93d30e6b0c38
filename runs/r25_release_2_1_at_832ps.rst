r25: release 2.1's layouts timed at 832 ps
==========================================

Before any change for the 1.2 GHz grade we timed release 2.1's routed
layouts, as run r24 built them, with the grade's constraints (``GRADE``
1200: ``core_clk`` 832 ps, ``hclk`` 1,664 ps, crossings 832 ps). The
partition and the ECO'd top went through sign-off's timing group, with the
r24 build passed in by variables:

.. code-block:: text

   signoff run signoff/gec_slice_1200.toml --only timing -D build=R24 -D sram_power_view=... --out ...
   signoff run signoff/gec_top_1200.toml --only timing -D build=R24 -D slice_views=R24/gec_top/views/routed ...
   GRADE=1200 make flat-gec_top TOP=R24/gec_top FLAT=... ROUTED_VIEWS=R24/gec_top/views/routed

where ``R24`` held links to r24's ``gec_slice`` and ``gec_top_eco2``
folders. ``flow/checks/path_classes.tcl`` then listed every endpoint of the
top below 0 ps at SS in ``func`` on sign-off's SS parasitics, and
``scripts/path_classes.py`` sorted them into the specification's classes.

Results
-------

.. code-block:: text

   gec_slice_1200  PASS slack 36 of 36: period_ns=0.832 setup_slack_ns=0.018582 hold_slack_ns=0.004416
   gec_top_1200    FAIL setup/func/SS: -0.096111 ns, u_regs.repair_mask[0]$_DFFE_PP_/QN to
                   u_front_end.u_repair_plan.g_row[1].value[22]$_DFF_P_/D; 1219 of 18507 endpoints miss, by 19.29 ns in all
                   FAIL output_setup/func/SS: -0.038759 ns, u_out_skid.out_valid$_DFF_P_/QN to m_axis_tvalid
   flat            func_slow: design slack setup -105.2 ps, hold 25.6 ps; func_fast hold 5.6 ps

.. list-table:: The top's failing endpoints by class, SS, ``func``
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Total (ps)
   * - Register block into the repair sequencer
     - 8
     - -96.2
     - -408.8
   * - Register read
     - 18
     - -84.4
     - -572.8
   * - Input buffer to the broadcast registers
     - 105
     - -84.2
     - -3,236.3
   * - Shard inputs, first stage
     - 48
     - -82.1
     - -1,834.7
   * - Output ports
     - 11
     - -80.6
     - -193.2
   * - Clock-gate enables
     - 20
     - -66.7
     - -793.4
   * - Accept and pop into the input buffer
     - 948
     - -64.6
     - -11,443.9
   * - Command bus into the broadcast registers
     - 39
     - -56.4
     - -981.3
   * - ``m_axis_tready`` into registers
     - 8
     - -49.2
     - -310.1
   * - Front end and output model
     - 24
     - -32.9
     - -294.7
   * - Reset fan-out
     - 15
     - -6.3
     - -59.5

No AHB crossing and no AHB port path fails: the crossings keep 505 ps of
their 832 ps bound, and the worst AHB input (``ahb_hsize[2]`` into the
slave's state) keeps 193.9 ps at 1,664 ps.

Every partition port keeps its budget in all eight sites at 832 ps. The
top takes at most 379.3 ps of the 450 ps input budget (``cmd_word`` into
``u_slice5``), the flat setup slack at a partition port is at least
178.3 ps, and at FF the budget minima keep at least 35.6 ps (``out_data``).

Diagnosis
---------

The paths were repaired only as far as 1.0 GHz needed: the worst ones run
through RVT flops (``SDFHx1_ASAP7_75t_R`` with 104 to 116 ps of output slew)
and RVT logic. The accept path from the slot state into the head entry and
the shard inputs' first stage both end on the early taps, 62 ps ahead of
the strip's mean at SS. The output buffer's clock gates sit 124 ps ahead of
their registers and take ``m_axis_tready`` in the same cycle.

The specification's Release 3.0 section takes the fixes from this: build
both levels at 832 ps, so that synthesis and every repair work to it, keep
release 2.1's partition port budgets, and look at the output buffer's gates
on the first layout at the new period (run r26).

Fold
----

``make fold-equivalence`` on the fold's commit (e0f1d35) proved its RTL
equal to release 2.1's patched RTL, taken from release 2.1's commit (exit 0,
11,875 points, 35 s), and with ``FOLD_FAULT=1`` found release 2.0's RTL
different (exit 1, first at ``ahb_hrdata[0]``, 214 s).
