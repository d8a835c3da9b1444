# Settings kept in the database from the floorplan on

source [file join [file dirname [info script]] clamps.tcl]

# The tool layer may add settings of its own.
if {[info exists ::env(TOP_TOOL_DIR)] && [file exists $::env(TOP_TOOL_DIR)/top_floorplan.tcl]} {
  source $::env(TOP_TOOL_DIR)/top_floorplan.tcl
}
