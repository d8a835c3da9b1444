# Extraction of the routed top in OpenROAD, for the flow's own timing
# The router's own extractor models long wires finely and gave the east clock trunk 32 ps less
# delay at FF than OpenROAD's extraction, which sign-off uses (run top-r9). The flow therefore
# times its hold repair and final report on OpenROAD's parasitics, extracted the same way:
# rules from the platform and each via cut at the platform's resistance (setRC.tcl), since the
# technology LEF gives the cut layers none.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
