rtl/reset_sequencer.sv
rtl/top_clocks.sv
rtl/apb_regs.sv
rtl/config_core.sv
rtl/event_counters.sv
rtl/spray.sv
rtl/tx_stage.sv
rtl/ring.sv
rtl/rlb_top.sv
