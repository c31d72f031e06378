# ESTIMATE CORRECTION
# A layer is read here at the larger of the platform's figure and the one
# fitted to run 13's extraction of the partition, so that no layer is
# estimated faster than it extracts. The fit gave M2 29.7 and M3 31.3 ohm/um
# against the platform's 46.2 and 36.3. Those are kept at the platform's,
# because the routed trees of high-fanout nets are longer than the global
# routes that the estimate walks.

# WIRE CAPACITANCE
# The 256-bit buses run on M3 and M5 between neighbours on both sides, and
# 60% of their wire capacitance is coupling.
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.728E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.949E-01

# VIAS
set_layer_rc -via V1 -resistance 1.76E-02
set_layer_rc -via V2 -resistance 1.78E-02
set_layer_rc -via V3 -resistance 1.78E-02
set_layer_rc -via V4 -resistance 1.22E-02
set_layer_rc -via V5 -resistance 1.23E-02
