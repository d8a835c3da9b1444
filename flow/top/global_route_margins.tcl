# Global route layers, and the class hold margins of the repair after global routing
source $::env(TOP_SETTINGS_DIR)/global_route_layers.tcl
source $::env(TOP_SETTINGS_DIR)/hold_margins.tcl
top_hold_margins $::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGINS)
