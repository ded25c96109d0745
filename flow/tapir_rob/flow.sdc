# Tapir-ROB top, flow constraints

# The functional constraints, with scan_en and the scan inputs left free:
# under case analysis the resizer would leave the scan enable tree and the
# shift paths alone. Sign-off holds them in each mode.
create_clock -name clk -period 1176 -waveform {0 588} [get_ports clk]
create_clock -name clk_csr -period 2352 -waveform {0 1176} [get_ports clk_csr]

source constraints/tapir_rob_common.tcl

set_output_delay {*}$core_clock -max 590 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$register_clock -max 1176 $csr_scan_output
set_output_delay {*}$register_clock -min 0 $csr_scan_output

# Time the scan inputs too, so that hold repair reaches the first flop of
# each chain (unconstrained here, scan_in[16] missed hold by 39 ps in shift)
set_input_delay {*}$core_clock -max 590 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$register_clock -max 1176 $csr_scan_input
set_input_delay {*}$register_clock -min 0 $csr_scan_input
