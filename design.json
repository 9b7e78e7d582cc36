{
  "top": "vgu",
  "files": [
    "rtl/vgu_pkg.sv",
    "rtl/vgu_sync.sv",
    "rtl/vgu_reset_sync.sv",
    "rtl/vgu_clock_gate.sv",
    "rtl/vgu_iso_clamp.sv",
    "rtl/vgu_handshake.sv",
    "rtl/vgu_sram.sv",
    "rtl/vgu_bank.sv",
    "rtl/vgu_fill_port.sv",
    "rtl/vgu_result_out.sv",
    "rtl/vgu_mbist.sv",
    "rtl/vgu_ahb_regs.sv",
    "rtl/vgu_power_ctrl.sv",
    "rtl/vgu_req_in.sv",
    "rtl/vgu_line_sorter.sv",
    "rtl/vgu_bank_sched.sv",
    "rtl/vgu_read_reg.sv",
    "rtl/vgu_xbar_slice.sv",
    "rtl/vgu_xbar.sv",
    "rtl/vgu_complete.sv",
    "rtl/vgu_gated.sv",
    "rtl/vgu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vgu_tb",
    "files": [
      "model/vgu_model.sv",
      "tb/vgu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +mix",
      "+test=conflict +seed=3",
      "+test=fault +seed=4",
      "+test=order +seed=5",
      "+test=ahb +seed=6",
      "+test=bist +seed=7",
      "+test=power +seed=8",
      "+test=reset +seed=9",
      "+test=reset_random +seed=10",
      "+test=ahb_reset +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vgu_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vgu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gather_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
