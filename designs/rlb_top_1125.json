{
  "top": "rlb_top",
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
    "rtl/rlb_port.sv",
    "rtl/reset_sequencer.sv",
    "rtl/top_clocks.sv",
    "rtl/apb_regs.sv",
    "rtl/config_core.sv",
    "rtl/event_counters.sv",
    "rtl/spray.sv",
    "rtl/tx_stage.sv",
    "rtl/ring.sv",
    "rtl/rx_assemble.sv",
    "rtl/bank_write.sv",
    "rtl/reorder.sv",
    "rtl/retransmit.sv",
    "rtl/fabric_out.sv",
    "rtl/rlb_bank.sv",
    "rtl/rlb_top.sv",
    "models/fakeregfile_128x64.v",
    "models/fakeregfile_64x64.v"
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
      "model/rlb_model_pkg.sv",
      "tb/rlb_tb_pkg.sv",
      "tb/rlb_lane_partner.sv",
      "tb/rlb_fabric_model.sv",
      "tb/rlb_apb_master.sv",
      "tb/rlb_tb.sv"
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
  "model": "model/rlb_model_pkg.sv",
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
