{
  "top": "txl",
  "files": [
    "rtl/txl_pkg.sv",
    "rtl/txl_clock_gate.sv",
    "rtl/txl_sync.sv",
    "rtl/txl_reset_sync.sv",
    "rtl/txl_ram_retry.sv",
    "rtl/txl_ram_line.sv",
    "rtl/txl_secded_encode.sv",
    "rtl/txl_secded_decode.sv",
    "rtl/txl_ingress.sv",
    "rtl/txl_hdr_queue.sv",
    "rtl/txl_window.sv",
    "rtl/txl_packer.sv",
    "rtl/txl_line_buffer.sv",
    "rtl/txl_crc.sv",
    "rtl/txl_retry.sv",
    "rtl/txl_egress.sv",
    "rtl/txl_core_regs.sv",
    "rtl/txl_regs.sv",
    "rtl/txl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    }
  ],
  "bench": {
    "top": "txl_tb",
    "files": [
      "tb/txl_tb_pkg.sv",
      "tb/txl_tb_agent.sv",
      "tb/txl_tb_partner.sv",
      "tb/txl_tb_scoreboard.sv",
      "tb/txl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=wb_stream +seed=3",
      "+test=stall +seed=4",
      "+test=credits +seed=5",
      "+test=replay +seed=6",
      "+test=timeout +seed=7",
      "+test=secded +seed=8",
      "+test=apb +seed=9",
      "+test=reset_core +seed=10",
      "+test=reset_apb +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/txl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flit_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
