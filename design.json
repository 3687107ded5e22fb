{
  "top": "trevally_vcs",
  "files": [
    "rtl/trv_sync.sv",
    "rtl/trv_reset_sync.sv",
    "rtl/trv_clock_gate.sv",
    "rtl/trv_revision_bit.sv",
    "rtl/trv_clock_div.sv",
    "rtl/trv_ram_64x576.sv",
    "rtl/trv_ram_128x576.sv",
    "rtl/trv_reset_ctrl.sv",
    "rtl/trv_ingress_fifo.sv",
    "rtl/trv_fab_credit.sv",
    "rtl/trv_credit_return.sv",
    "rtl/trv_region_map.sv",
    "rtl/trv_enqueue.sv",
    "rtl/trv_arbiter.sv",
    "rtl/trv_realloc.sv",
    "rtl/trv_credit_mgr.sv",
    "rtl/trv_tx_format.sv",
    "rtl/trv_cfg.sv",
    "rtl/trevally_vcs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_link", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_fab", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_link_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "trv_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/trv_ref_model.sv",
      "tb/trv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=credit",
      "+test=single_vc",
      "+test=withheld",
      "+test=shares",
      "+test=realloc",
      "+test=delay_wrap",
      "+test=axi",
      "+test=reset_fab",
      "+test=reset_link",
      "+test=reset_block",
      "+test=full_queue"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/trv_ref_model.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_tx_flits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
