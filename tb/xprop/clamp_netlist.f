rtl/fec_pkg.sv
tb/xprop/fec_engine_unknown.sv
tb/xprop/xprop_apb_master.sv
tb/xprop/xprop_clamp_tb.sv
