-f rtl/rlb_port.f
-f rtl/rlb_top.f
models/fakeregfile_128x64.v
models/fakeregfile_64x64.v
model/rlb_model_pkg.sv
tb/rlb_tb_pkg.sv
tb/rlb_lane_partner.sv
tb/rlb_fabric_model.sv
tb/rlb_apb_master.sv
tb/rlb_tb.sv
