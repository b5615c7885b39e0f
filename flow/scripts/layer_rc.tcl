# Layer parasitics: the platform's, plus the clock on M5 and the upper grid

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M5 and up, so estimate it with M5 rather than the
# platform's average clock wire (51 ohm/um against 19).
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis, so give them the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
