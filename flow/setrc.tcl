# Layer parasitics: the platform's, with M8 and M9 from the extraction rules
# (the platform gives them none, which stops power grid analysis) and clock
# wires estimated on M5.

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
