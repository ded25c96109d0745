# Top wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate the clock on M5, where the tree will run: the platform's clock
# wire (51 ohm/um) is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
