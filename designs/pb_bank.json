{
  "top": "pb_bank",
  "files": [
    "rtl/common/pb_clock_gate.sv",
    "rtl/common/pb_sync.sv",
    "rtl/bank/pb_sram_256x128.sv",
    "rtl/bank/pb_sram_256x64.sv",
    "rtl/bank/bank_alloc.sv",
    "rtl/bank/bank_write_align.sv",
    "rtl/bank/bank_meta.sv",
    "rtl/bank/bank_read_rotate.sv",
    "rtl/bank/pb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pb_top_tb",
    "files": [
      "rtl/top/pb_ingress.sv",
      "rtl/top/pb_steer.sv",
      "rtl/top/pb_read_issue.sv",
      "rtl/top/pb_write_tap.sv",
      "rtl/top/pb_xbar_link.sv",
      "rtl/top/pb_write_bus.sv",
      "rtl/top/pb_handle_return.sv",
      "rtl/top/pb_egress_xbar.sv",
      "rtl/top/pb_regs.sv",
      "rtl/top/pb_sensor_if.sv",
      "rtl/top/pb_top.sv",
      "models/pvt_sensor.sv",
      "models/fakeram_256x128.sv",
      "models/fakeram_256x64.sv",
      "tb/pb_ref_pkg.sv",
      "tb/pb_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_bank[0].u_bank",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fill",
      "+test=pairs",
      "+test=row_search",
      "+test=bad_handles",
      "+test=registers",
      "+test=resets",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=sensor"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/pb_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pb_bank/config.mk",
    "sdc": [
      "flow/pb_bank/pb_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
