# Tapir-ROB bank, flow constraints

# The functional constraints with scan_en left free. Under case analysis the
# resizer leaves the scan enable tree alone: one of its nets, a BUFx24 on
# 149 SE pins behind 25 um of wire, reached 0.53 ns of slew at sign-off.
# Sign-off holds scan_en in each mode.
create_clock -name clk -period 1176 [get_ports clk]
source constraints/tapir_bank_common.tcl
