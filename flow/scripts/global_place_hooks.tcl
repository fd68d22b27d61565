# After global placement: scan chains by location, then clock pins under their domains
source $::env(NFE_FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(NFE_FLOW_DIR)/scripts/clock_pins.tcl
