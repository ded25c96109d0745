# Tapir-ROB bank, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]

# Hold scan_en high: every scan flop takes SI and every clock gate is open
# for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/tapir_bank_common.tcl
