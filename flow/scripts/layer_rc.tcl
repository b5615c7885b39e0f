# Layer parasitics: the platform's, plus the clock on M5 and the upper grid

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M5 and up, so its wires take M5's resistance rather
# than the platform's average clock wire (51 ohm/um against 19). M5's
# capacitance, though, put the clock later in the estimate than in
# extraction, by 82 ps at SS over the top's 6,489 clock pins and by 26 ps
# over the lane's 7,438 (r16's routed databases, each estimated against its
# own SPEF). Each level scales it by its own fit, CLOCK_WIRE_CAP_SCALE in
# its config (1 when unset): the top's tree and port registers are balanced
# against the mean arrival on this estimate.
set clock_wire_cap_scale 1.0
if {[info exists ::env(CLOCK_WIRE_CAP_SCALE)]} {
    set clock_wire_cap_scale $::env(CLOCK_WIRE_CAP_SCALE)
}
set_wire_rc -clock -resistance 1.93005E-02 -capacitance [expr {1.71593E-01 * $clock_wire_cap_scale}]

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis, so give them the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
