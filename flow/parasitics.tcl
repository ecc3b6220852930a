# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 their extraction-rule resistance
# The platform leaves both at zero, which stops the grid analysis and hides the drop on the top straps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5
# The platform's clock figure of 51 ohm/um is far above the M4 to M6 layers that the tree uses.
set_wire_rc -clock -layer M5
