# Tapir-ROB top, functional mode

# Clocks
# clk_csr is the chip's divide-by-two of clk with its rising edges aligned
# to those of clk. Both are declared with edges at 0 and no clock groups, so
# every path between them is timed as synchronous.
create_clock -name clk -period 1176 -waveform {0 588} [get_ports clk]
create_clock -name clk_csr -period 2352 -waveform {0 1176} [get_ports clk_csr]

# Hold scan_en low: the functional mode never shifts, and the clock gates'
# test enable must not hold them open.
set_case_analysis 0 [get_ports scan_en]

# The chip holds the scan inputs low outside test.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/tapir_rob_common.tcl

# Scan outputs keep the budget of the other north-edge ports.
set_output_delay {*}$core_clock -max 590 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$register_clock -max 1176 $csr_scan_output
set_output_delay {*}$register_clock -min 0 $csr_scan_output
