{
  "top": "toliara_l1d",
  "files": [
    "rtl/l1d_sync.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_clock_inverter.sv",
    "rtl/l1d_clock_mux.sv",
    "rtl/l1d_sram_data.sv",
    "rtl/l1d_sram_tag.sv",
    "rtl/l1d_sram_ppn.sv",
    "rtl/l1d_tlb.sv",
    "rtl/l1d_tag.sv",
    "rtl/l1d_data.sv",
    "rtl/l1d_load_pipe.sv",
    "rtl/l1d_store_pipe.sv",
    "rtl/l1d_store_buffer.sv",
    "rtl/l1d_miss_queue.sv",
    "rtl/l1d_replacement.sv",
    "rtl/l1d_ahb_regs.sv",
    "rtl/l1d_sensor_if.sv",
    "rtl/toliara_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "toliara_l1d_tb",
    "files": [
      "tb/l1d_bench_pkg.sv",
      "tb/toliara_l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=sensor+forwarding+alarm_seen",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/l1d_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "tsens_14x10"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/toliara_l1d_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
