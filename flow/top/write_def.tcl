# A stage's database as DEF, which OpenROAD reads, and as a netlist where asked
read_db $::env(TOP_DB)
write_def $::env(TOP_DEF_OUT)
if {[info exists ::env(TOP_VERILOG_OUT)]} {
  write_verilog $::env(TOP_VERILOG_OUT)
}
