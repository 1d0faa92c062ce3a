{
  "top": "llc_bank",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/access_pipe.sv",
    "rtl/apb_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/data_slice.sv",
    "rtl/fault_map.sv",
    "rtl/jtag_tap.sv",
    "rtl/llc_bank.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/miss_unit.sv",
    "rtl/replacement.sv",
    "rtl/req_port.sv",
    "rtl/reset_sync.sv",
    "rtl/rsp_port.sv",
    "rtl/scan_clock_ctrl.sv",
    "rtl/scrubber.sv",
    "rtl/secded_137_128_dec.sv",
    "rtl/secded_137_128_enc.sv",
    "rtl/secded_32_26_dec.sv",
    "rtl/secded_32_26_enc.sv",
    "rtl/secded_39_32_dec.sv",
    "rtl/secded_39_32_enc.sv",
    "rtl/spare_cam.sv",
    "rtl/spare_store.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_64x21.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv",
    "rtl/tag_lookup.sv",
    "rtl/wb_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_bank_tb",
    "files": [
      "tb/sram_fault_pkg.sv",
      "tb/llc_tb_pkg.sv",
      "tb/llc_bank_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=miss",
      "+test=migrate",
      "+test=errors",
      "+test=resets",
      "+test=apb",
      "+test=backpressure",
      "+test=hazards",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/llc_bank.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_bandwidth_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
