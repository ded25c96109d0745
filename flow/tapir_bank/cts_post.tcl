# Bank clock tree, after

# Hang the SRAMs on the register tree
sram_clock_attach

# Buffer the clock at its pin
# The top drives the clock pin over up to 150 um of wire. Where the pin's
# net branches inside the bank, the delay of that wire is not common to the
# bank's branches, and flat timing read hold inside the outer banks 13 ps
# worse than the bank alone did. One buffer beside the pin puts the branch
# point inside the bank.
set port_box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
set entry_x [ord::dbu_to_microns [expr {[$port_box xCenter] - 3000}]]
set entry_y [ord::dbu_to_microns [$port_box yCenter]]
estimate_parasitics -placement
set entry [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net clk \
  -location [list $entry_x $entry_y] -buffer_name clk_entry -net_name clk_entry]]
[[$entry findITerm Y] getNet] setSigType CLOCK
puts "bank cts: [$entry getName] drives [llength [[[$entry findITerm Y] getNet] getITerms]] pins from the clock pin"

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
