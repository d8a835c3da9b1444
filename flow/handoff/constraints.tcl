# One mode's constraints, resolved on the final layout
# The committed SDC takes its mode from SIGNOFF_MODE and counts the port budgets from the
# register nearest the mean clock arrival. Written out, the budgets name that register's clock
# pin, so the file needs the level's netlist and nothing else.
source [file join [file dirname [info script]] load.tcl]
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_MODE_SDC)
