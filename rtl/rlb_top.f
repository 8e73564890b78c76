rtl/reset_sequencer.sv
rtl/top_clocks.sv
rtl/apb_regs.sv
rtl/config_core.sv
rtl/event_counters.sv
rtl/spray.sv
rtl/tx_stage.sv
rtl/ring.sv
rtl/rx_assemble.sv
rtl/bank_write.sv
rtl/reorder.sv
rtl/retransmit.sv
rtl/fabric_out.sv
rtl/rlb_bank.sv
rtl/rlb_top.sv
models/fakeregfile_128x64.v
models/fakeregfile_64x64.v
