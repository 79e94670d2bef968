# WIRE PARASITICS
# The platform's estimate for every stage, with two changes:
# - Clock nets are estimated as M5 wire (19 mohm/um) instead of the stock
#   51 ohm/um average, since the tree is routed on M4 and above.
# - M8 and M9 carry the power straps and have no resistance in the platform,
#   which stops the flow's own drop analysis (PSM-0021). They get the values
#   of the kit's extraction rules.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
