{
  "top": "aqe_top",
  "files": [
    "rtl/aqe_pkg.sv",
    "rtl/aqe_sync.sv",
    "rtl/aqe_async_fifo.sv",
    "rtl/aqe_clock_gate.sv",
    "rtl/aqe_secded_encode.sv",
    "rtl/aqe_secded_decode.sv",
    "rtl/aqe_sram_256x64.sv",
    "rtl/aqe_bank_fifo.sv",
    "rtl/aqe_bank_entry.sv",
    "rtl/aqe_bank_advance.sv",
    "rtl/aqe_bank.sv",
    "rtl/aqe_ingress.sv",
    "rtl/aqe_payload_buffer.sv",
    "rtl/aqe_retire.sv",
    "rtl/aqe_ack_table.sv",
    "rtl/aqe_doorbell.sv",
    "rtl/aqe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "host_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aqe_tb",
    "files": [
      "model/aqe_model.sv",
      "tb/aqe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=latency",
      "+test=skew",
      "+test=mixed",
      "+test=backpressure",
      "+test=ecc",
      "+test=config",
      "+test=reset_core",
      "+test=reset_host",
      "+test=wrap_even",
      "+test=wrap_odd"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aqe_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aqe_func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_cmd_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
