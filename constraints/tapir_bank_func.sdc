# Tapir-ROB bank, functional mode

create_clock -name clk -period 1176 [get_ports clk]

# Hold scan_en low: the functional mode never shifts, and the clock gates'
# test enable must not hold them open.
set_case_analysis 0 [get_ports scan_en]

source constraints/tapir_bank_common.tcl
