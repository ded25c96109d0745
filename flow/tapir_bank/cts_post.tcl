# Bank clock tree, after

# Hang the SRAMs on the register tree
sram_clock_attach

# Read the constraints again on the built tree, so that the port budgets
# count from the registers' mean arrival, then repair. The flow has unset
# SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
