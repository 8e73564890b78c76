rtl/rlb_pkg.sv
rtl/rlb_clock_mux.sv
rtl/rlb_clock_gate.sv
rtl/rlb_clock_buffer.sv
rtl/rlb_sync.sv
rtl/crc32_step.sv
rtl/port_clocks.sv
rtl/rx_gearbox.sv
rtl/rx_check.sv
rtl/rx_skid.sv
rtl/tx_queue.sv
rtl/tx_build.sv
rtl/tx_gearbox.sv
rtl/rlb_port.sv
