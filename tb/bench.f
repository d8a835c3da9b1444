rtl/fec_pkg.sv
rtl/common/fec_clamp.sv
rtl/common/fec_clock_gate.sv
rtl/common/fec_or_cell.sv
rtl/common/fec_reset_sync.sv
rtl/common/fec_sram_bank.sv
rtl/common/fec_sync.sv
rtl/engine/fec_bank_crossbar.sv
rtl/engine/fec_drain.sv
rtl/engine/fec_engine.sv
rtl/engine/fec_fetch.sv
rtl/engine/fec_gf_scale.sv
rtl/engine/fec_issue.sv
rtl/engine/fec_loader.sv
rtl/engine/fec_mbist.sv
rtl/engine/fec_row_unit.sv
rtl/top/fec_apb_bridge.sv
rtl/top/fec_dispatcher.sv
rtl/top/fec_egress_arbiter.sv
rtl/top/fec_egress_port.sv
rtl/top/fec_error_source.sv
rtl/top/fec_ingress.sv
rtl/top/fec_pipe_register.sv
rtl/top/fec_power_seq.sv
rtl/top/fec_regs.sv
rtl/top/fec_skid_buffer.sv
rtl/top/fec_station.sv
rtl/top/fec_top.sv
tb/models/AND2x2_ASAP7_75t_R.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/OR2x2_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/fec_tb_pkg.sv
tb/fec_tb_apb_master.sv
tb/fec_tb_stream_source.sv
tb/fec_tb_stream_sink.sv
tb/fec_tb_power_model.sv
tb/fec_top_tb.sv
