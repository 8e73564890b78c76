-f rtl/rlb_port.f
-f rtl/rlb_top.f
model/rlb_model_pkg.sv
tb/rlb_tb_pkg.sv
tb/rlb_lane_partner.sv
tb/rlb_fabric_model.sv
tb/rlb_apb_master.sv
tb/rlb_tb_port_checks.sv
tb/rlb_tb.sv
