# Wire parasitics of the top before extraction
source $::env(PLATFORM_DIR)/setRC.tcl

# Fitted to the extraction of the routed top (top-route-2) by least squares on the routed
# length of each layer over its 200 longest signal nets. The platform's values put M2
# about 50% high in resistance, and M3, M5, M6 and M7 12 to 30% low in capacitance.
# M4 to M7 carry 10% more capacitance than the fit: extraction puts a segment's coupling
# capacitance at one of its ends, which slows a long net more than the same capacitance
# spread along it, and without it the wire delay of the long nets comes out 9% short.
# Units are kohm/um and fF/um. The partitions keep the platform's values, with which
# they were signed off.
set_layer_rc -layer M2 -resistance 3.04E-02 -capacitance 1.60E-01
set_layer_rc -layer M3 -resistance 3.50E-02 -capacitance 2.19E-01
set_layer_rc -layer M4 -resistance 1.95E-02 -capacitance 1.76E-01
set_layer_rc -layer M5 -resistance 1.90E-02 -capacitance 2.35E-01
set_layer_rc -layer M6 -resistance 1.32E-02 -capacitance 2.21E-01
set_layer_rc -layer M7 -resistance 1.29E-02 -capacitance 2.01E-01

# Unrouted signal wires are estimated on M4 to M7, where the long nets are to run, and
# clock wires on M5, where the tree runs.
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layer M5
