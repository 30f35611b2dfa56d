# Wire and via RC for the flow's parasitic estimates

# The platform's layer values stay. Their M5 to M7 resistance is the
# extraction rules' own and M4 is 13% above it. M2 and M3 are 56% and 16%
# above, which stands in for the pin access that the global-route estimate
# draws as M2 wire.
source $::env(PLATFORM_DIR)/setRC.tcl

# Cut layers
# Against the cuts of the global-route estimate, the router places about
# twice as many V2 cuts and nearly four times as many V3 cuts (jogs between
# M3 and M4 along the trunk), and half as many V1 cuts as the estimate puts
# at the pins.
# Each value is the extracted resistance of one cut times the router's cut
# count over the estimate's, from run two_lanes: cut resistance fitted over
# every signal net of the SPEF against the routed cuts, counts from the
# detailed-route log and from the global-route estimate of 5_1_grt.odb.
set_layer_rc -via V1 -resistance 8.24E-03
set_layer_rc -via V2 -resistance 3.81E-02
set_layer_rc -via V3 -resistance 6.46E-02
set_layer_rc -via V4 -resistance 1.73E-02
set_layer_rc -via V5 -resistance 1.49E-02
set_layer_rc -via V6 -resistance 1.12E-02

# Placement estimate
# Extracted resistance and capacitance of run two_lanes per um of the
# placement's Steiner trees, over every signal net and over the clock nets.
# The signal resistance includes the pin-access cuts.
set_wire_rc -signal -resistance 5.60E-02 -capacitance 1.75E-01
set_wire_rc -clock -resistance 3.50E-02 -capacitance 1.34E-01
