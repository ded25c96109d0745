# Bank detailed placement

# Connect the supplies of the cells that the resizer added
global_connect

# Recover area on the paths with slack to spare
# The output drivers, sized at their pins for the far end of an outer
# bank's wire, and the placer's own repair fill the core beyond the 54%
# (within a point) at which the bank's outline was fixed. Cells on paths
# with more than the flow's setup margin are sized down, none below it,
# and legalized again; the clock tree's repair sizes up what the built tree
# needs.
# The port buffers keep their sizes: the output drivers are sized for the
# far end of the top's wire, which no setup path in the bank sees.
set ::tapir_port_cells_procs_only 1
source flow/tapir_bank/port_cells.tcl
set kept {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set inst [tapir_port_buffer $bterm]
  if {$inst ne ""} {
    lappend kept [$inst getName]
  }
}
if {[llength $kept] < 900} {
  error "detail_place: only [llength $kept] port buffers found"
}
set_dont_touch [get_cells $kept]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -recover_power 100 -setup_margin $::env(BANK_RECOVER_MARGIN) -verbose
unset_dont_touch [get_cells $kept]
detailed_placement
check_placement -verbose
report_design_area
