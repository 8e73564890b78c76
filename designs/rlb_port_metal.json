{
  "top": "rlb_port",
  "files": [
    "build/metal/src/rtl/rlb_pkg.sv",
    "build/metal/src/rtl/rlb_clock_mux.sv",
    "build/metal/src/rtl/rlb_clock_gate.sv",
    "build/metal/src/rtl/rlb_clock_buffer.sv",
    "build/metal/src/rtl/rlb_sync.sv",
    "build/metal/src/rtl/crc32_step.sv",
    "build/metal/src/rtl/port_clocks.sv",
    "build/metal/src/rtl/rx_gearbox.sv",
    "build/metal/src/rtl/rx_check.sv",
    "build/metal/src/rtl/rx_skid.sv",
    "build/metal/src/rtl/tx_queue.sv",
    "build/metal/src/rtl/tx_build.sv",
    "build/metal/src/rtl/tx_gearbox.sv",
    "build/metal/src/rtl/rlb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_phy",
      "period_ns": 3.764,
      "target_ns": 3.764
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
      "build/metal/src/tb/rlb_port_tb.sv"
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
  "model": "build/metal/src/model/rlb_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
