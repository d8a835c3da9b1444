rtl/fec_pkg.sv
rtl/common/fec_clamp.sv
rtl/common/fec_clock_gate.sv
rtl/common/fec_or_cell.sv
rtl/common/fec_reset_sync.sv
rtl/common/fec_sync.sv
rtl/top/fec_apb_bridge.sv
rtl/top/fec_dispatcher.sv
rtl/top/fec_egress_arbiter.sv
rtl/top/fec_egress_port.sv
rtl/top/fec_output_stage.sv
rtl/top/fec_error_source.sv
rtl/top/fec_ingress.sv
rtl/top/fec_pipe_register.sv
rtl/top/fec_power_seq.sv
rtl/top/fec_regs.sv
rtl/top/fec_skid_buffer.sv
rtl/top/fec_station.sv
rtl/top/fec_top.sv
tb/models/AND2x2_ASAP7_75t_R.sv
tb/models/OR2x2_ASAP7_75t_R.sv
tb/xprop/fec_engine_unknown.sv
tb/xprop/xprop_apb_master.sv
tb/xprop/xprop_clamp_tb.sv
