# Bank power grid

# The flow runs pdngen after this script.

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M1 and M2 follow the rails. The M5 straps are the bank's power pins: the
# top lands its via stacks on them, and nothing of the grid goes above M5.
define_pdn_grid -name bank -voltage_domains CORE -pins M5
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# SRAM grid
# The SRAMs' power pins are M4 bars across the whole macro. The core straps
# run on over the SRAMs, which block nothing above M4, and take a via at
# every crossing, so the grid has no halo to cut them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46}
add_pdn_connect -grid sram -layers {M4 M5}

