{
  "top": "gec_slice",
  "files": ["rtl/gec_slice.v", "rtl/gec_mac_array.v", "rtl/gec_gf_mul.v", "rtl/gec_acc_bank.v", "rtl/gec_sram_128x64.v",
            "rtl/gec_fold.v", "rtl/gec_out_fifo.v", "rtl/gec_clock_gate.v"],
  "inc": ["rtl"],
  "clocks": [{"port": "core_clk", "period_ns": 0.832, "target_ns": 0.832}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gec_top_tb",
    "instance": "dut.u_slice0",
    "files": ["rtl/gec_top.v", "rtl/gec_reset_sync.v", "rtl/gec_sync.v", "rtl/gec_ahb_slave.v", "rtl/gec_reg_core.v", "rtl/gec_regs.v",
              "rtl/gec_in_skid.v", "rtl/gec_front_end.v", "rtl/gec_repair_plan.v", "rtl/gec_tag_fifo.v", "rtl/gec_broadcast.v",
              "rtl/gec_out_skid.v", "rtl/gec_out_model.v", "tb/models/fakeregfile_128x64.v", "tb/gec_top_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=delta", "+test=repair", "+test=backpressure", "+test=close_pair", "+test=conflict",
                 "+test=malformed", "+test=reset_core", "+test=reset_fabric", "+test=reset_both", "+test=ahb", "+test=parities"]
  },
  "spec": "doc/specification.rst",
  "model": "model/gec_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/gec_slice/config.mk", "sdc": ["constraints/gec_slice.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
