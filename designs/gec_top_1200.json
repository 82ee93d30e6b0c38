{
  "top": "gec_top",
  "files": ["rtl/*.v"],
  "inc": ["rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.832, "target_ns": 0.832},
    {"port": "hclk", "period_ns": 1.664, "target_ns": 1.664}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "gec_top_tb",
    "files": ["tb/models/fakeregfile_128x64.v", "tb/gec_top_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=delta", "+test=repair", "+test=backpressure", "+test=close_pair", "+test=conflict",
                 "+test=malformed", "+test=reset_core", "+test=reset_fabric", "+test=reset_both", "+test=ahb", "+test=parities"]
  },
  "spec": "doc/specification.rst",
  "model": "model/gec_model.py",
  "macros": ["gec_slice", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/gec_top/config.mk", "sdc": ["constraints/gec_top.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
