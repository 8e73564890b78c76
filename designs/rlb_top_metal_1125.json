{
  "top": "rlb_top",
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
    "build/metal/src/rtl/rlb_port.sv",
    "build/metal/src/rtl/reset_sequencer.sv",
    "build/metal/src/rtl/top_clocks.sv",
    "build/metal/src/rtl/apb_regs.sv",
    "build/metal/src/rtl/config_core.sv",
    "build/metal/src/rtl/event_counters.sv",
    "build/metal/src/rtl/spray.sv",
    "build/metal/src/rtl/tx_stage.sv",
    "build/metal/src/rtl/ring.sv",
    "build/metal/src/rtl/rx_assemble.sv",
    "build/metal/src/rtl/bank_write.sv",
    "build/metal/src/rtl/reorder.sv",
    "build/metal/src/rtl/retransmit.sv",
    "build/metal/src/rtl/fabric_out.sv",
    "build/metal/src/rtl/rlb_bank.sv",
    "build/metal/src/rtl/rlb_top.sv",
    "build/metal/src/models/fakeregfile_128x64.v",
    "build/metal/src/models/fakeregfile_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "rlb_tb",
    "files": [
      "build/metal/src/model/rlb_model_pkg.sv",
      "build/metal/src/tb/rlb_tb_pkg.sv",
      "build/metal/src/tb/rlb_lane_partner.sv",
      "build/metal/src/tb/rlb_fabric_model.sv",
      "build/metal/src/tb/rlb_apb_master.sv",
      "build/metal/src/tb/rlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=lockstep",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=two_sources",
      "+test=window",
      "+test=errors",
      "+test=restart",
      "+test=probe",
      "+test=apb",
      "+test=pulses"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/model/rlb_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "rlb_port"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
