# Tapir-ROB top, scan shift mode

# Clocks
# Both clocks shift at 10 ns with their rising edges aligned, as in the
# functional mode.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name clk_csr -period 10000 -waveform {0 5000} [get_ports clk_csr]

# Hold scan_en high: every scan flop takes SI and every clock gate is open
# for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/tapir_rob_common.tcl

# Scan ports
# The tester's pads and the chip's scan routing take 3 ns of the 10 ns
# shift cycle on each side. Chains 0 to 15 shift on clk and chain 16 on
# clk_csr.
set_input_delay {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max 3000 $csr_scan_input
set_input_delay {*}$register_clock -min 0 $csr_scan_input
set_output_delay {*}$register_clock -max 3000 $csr_scan_output
set_output_delay {*}$register_clock -min 0 $csr_scan_output
