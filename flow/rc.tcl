source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value is an average over layers; the tree is routed on M5 and M6.
set_wire_rc -clock -layer M5

# the platform gives the power layers no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
