{
  "top": "phc_slice",
  "files": [
    "rtl/phc_pkg.sv",
    "rtl/phc_sram_256x128.sv",
    "rtl/phc_sram_64x21.sv",
    "rtl/phc_clock_gate.sv",
    "rtl/phc_slice_banks.sv",
    "rtl/phc_slice_fill_buffer.sv",
    "rtl/phc_slice_line_state.sv",
    "rtl/phc_slice_mshr.sv",
    "rtl/phc_slice_store_buffer.sv",
    "rtl/phc_slice_tags.sv",
    "rtl/phc_slice_victim_buffer.sv",
    "rtl/phc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "phc_tb",
    "files": [
      "rtl/phc_sram_64x256.sv",
      "rtl/phc_sync.sv",
      "rtl/phc_reset_sync.sv",
      "rtl/phc_engine_port.sv",
      "rtl/phc_req_xbar.sv",
      "rtl/phc_rsp_xbar.sv",
      "rtl/phc_prefetch.sv",
      "rtl/phc_pb_if_read.sv",
      "rtl/phc_pb_if_write.sv",
      "rtl/phc_pb_if.sv",
      "rtl/phc_reg_port.sv",
      "rtl/phc_regs.sv",
      "rtl/phc_top.sv",
      "model/phc_ref.sv",
      "tb/phc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=store_burst",
      "+test=store_release",
      "+test=evict_reload",
      "+test=release_dirty",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reg_core_reset",
      "+test=regs",
      "+test=release_race"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/phc_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x21",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/phc_slice/config.mk",
    "sdc": [
      "flow/phc_slice/phc_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
