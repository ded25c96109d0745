# Bank constraints shared by both modes

# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.

set bank_inputs [all_inputs -no_clocks]
set bank_outputs [all_outputs]

# Uncertainty
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Loads and drivers
# An outer bank's pins face the inner bank, and the channels hold no rows,
# so its wires to the top region cross the inner bank unbuffered: up to
# 180 um of M6, about 50 fF extracted with the repeater's pin. Every input
# but the clock sees that wire behind the top's drive-4 repeater, which
# gives about 140 ps of slew at the slow corner. A timing view of the bank
# is written without drivers and input loads, because write_timing_model
# would count them into every arc.
set_load 50 $bank_outputs
if {![info exists ::tapir_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 50 $bank_inputs
}

# Port budgets
# Both count from the mean clock arrival at the bank registers and hold in
# all eight placements of the bank. An input comes from a register in the
# top and arrives at most 450 ps after the clock edge, and no earlier than
# that register's fast-corner clock-to-output (28 ps for DFFHQNx1 LVT),
# rounded down. An output has 750 ps outside the bank for the top's wire
# and crossbar, and the top's capture register needs no hold from it. The
# scan ports take the same budgets in both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 $bank_inputs
set_input_delay {*}$outside -min 25 $bank_inputs
set_output_delay {*}$outside -max 750 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have one typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
