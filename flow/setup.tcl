# Tunduru-L1D layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 their resistance from the extraction rules
# The platform leaves both at zero, which stops the power grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, more than twice what a tree routed on M5 sees.
set_wire_rc -clock -layer M5
