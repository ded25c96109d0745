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

# Bank input budgets
# The bank is closed with each input arriving 450 ps after its registers'
# mean clock, and the port budgets must hold in all eight placements. The
# bank's timing views carry only each input's own setup check, which is
# looser wherever the path inside the bank is short, so a repair to the
# views alone let u_bank1/pred_hit arrive 700.2 ps after the mean clock in
# the eleventh build's flat timing. The flow therefore holds each bank
# input that the budget covers to arrive 450 ps after the launching
# register's clock edge, counted without clock latency, which stands for
# the mean arrival since the tree balances the banks' registers on the
# top's. A path delay to a pin with a setup check is met against that
# check as well, so each pin's limit is 450 ps plus its setup time in the
# bank's slow view, which leaves the arrival itself at 450 ps at SS. The
# bank closes its inside with the input at 450 ps, so this limit is the
# tighter one at every such pin, and sign-off still times the views' own
# checks. The clock, the scan enable and the scan inputs have budgets of
# their own.
proc tapir_bank_setup_times {} {
  set path [lsearch -inline -glob $::env(SLOW_LIB_FILES) *tapir_bank_slow.lib]
  if {$path eq "" || ![file exists $path]} {
    error "flow constraints: no slow view of the bank in SLOW_LIB_FILES"
  }
  set stream [open $path]
  set setup [dict create]
  set pin ""
  set in_setup 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set in_setup 0
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      set in_setup [expr {$type eq "setup_rising"}]
    } elseif {$in_setup && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value]} {
      if {![dict exists $setup $pin] || $value > [dict get $setup $pin]} {
        dict set setup $pin $value
      }
    }
  }
  close $stream
  if {[dict size $setup] == 0} {
    error "flow constraints: no setup times in $path"
  }
  return $setup
}
set bank_setup [tapir_bank_setup_times]
set bank_budget_pins 0
foreach pin [get_pins -of_objects [get_cells u_bank*] -filter "direction == input"] {
  set name [get_full_name $pin]
  regexp {^[^/]+/(.*)$} $name -> port
  if {[regexp {^(clk|scan_en|scan_in\[[0-9]+\])$} $port]} {
    continue
  }
  if {![dict exists $bank_setup $port]} {
    error "flow constraints: no setup time for $port in the bank's slow view"
  }
  set_max_delay -ignore_clock_latency [expr {450.0 + [dict get $bank_setup $port]}] -to $pin
  incr bank_budget_pins
}
if {$bank_budget_pins == 0} {
  error "flow constraints: no bank inputs found for the budget"
}
