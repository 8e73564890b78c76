{
  "top": "rlb_port",
  "files": [
    "rtl/rlb_pkg.sv",
    "rtl/rlb_clock_mux.sv",
    "rtl/rlb_clock_gate.sv",
    "rtl/rlb_clock_buffer.sv",
    "rtl/rlb_sync.sv",
    "rtl/crc32_step.sv",
    "rtl/port_clocks.sv",
    "rtl/rx_gearbox.sv",
    "rtl/rx_check.sv",
    "rtl/rx_skid.sv",
    "rtl/tx_queue.sv",
    "rtl/tx_build.sv",
    "rtl/tx_gearbox.sv",
    "rtl/rlb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_phy",
      "period_ns": 3.556,
      "target_ns": 3.556
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "div_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rlb_port_tb",
    "files": [
      "tb/rlb_port_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=receive",
      "+test=skid",
      "+test=transmit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rlb_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
