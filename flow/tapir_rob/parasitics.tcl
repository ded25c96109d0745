# Top wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Match the extraction
# The platform's capacitances come from smaller blocks. Fitted over the
# 10,832 signal nets longer than 40 um on the first routed top, the
# extracted capacitance per micron was 0.206 fF on M4 and 0.219 fF on M6,
# against the platform's 0.189 and 0.176, and 0.195 fF over all layers.
# With the platform's figures the repair after global route left 1,322
# pins over the slew limit once the top was extracted.
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.173
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.206
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.219
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 0.195

# Estimate the clock on M5, where the tree will run: the platform's clock
# wire (51 ohm/um) is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
