rtl/fec_pkg.sv
rtl/common/fec_clock_gate.sv
rtl/common/fec_sram_bank.sv
rtl/engine/fec_bank_crossbar.sv
rtl/engine/fec_drain.sv
rtl/engine/fec_engine.sv
rtl/engine/fec_fetch.sv
rtl/engine/fec_gf_scale.sv
rtl/engine/fec_issue.sv
rtl/engine/fec_loader.sv
rtl/engine/fec_mbist.sv
rtl/engine/fec_row_unit.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/xprop/xprop_engine_tb.sv
