# Layer parasitics: the platform's, plus the clock on M5 and the upper grid

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M5 and up, so its wires take M5's resistance rather
# than the platform's average clock wire (51 ohm/um against 19). With M5's
# capacitance as well, the top's clock arrived 82 ps later at SS in the
# estimate than in extraction, over all 6,489 clock pins of r16's final
# database (estimate against its own SPEF, 8 ps of spread); with 0.65 of it
# the estimate is 6 ps later on average, with the same spread. The top's
# tree is balanced and its port registers placed against the mean arrival
# on this estimate.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.11535E-01

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis, so give them the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
