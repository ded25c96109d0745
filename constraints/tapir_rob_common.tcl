# Tapir-ROB top constraints shared by both modes

# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
# The mode file creates the clocks and sets scan_en before this file.

set link_inputs [get_ports {link_valid link_data[*] link_header[*]}]
set link_outputs [get_ports link_ready]
set xlat_inputs [get_ports {xlat_req_ready xlat_rsp_valid xlat_rsp[*]}]
set xlat_outputs [get_ports {xlat_req_valid xlat_req[*]}]
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*]
  axi_awburst[*] axi_awcache[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast
  axi_wuser[*] axi_bready}]
set csr_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*]
  csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready
  csr_rvalid csr_rdata[*] csr_rresp[*] csr_irq}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set csr_scan_input [get_ports {scan_in[16]}]
set csr_scan_output [get_ports {scan_out[16]}]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers
# The link controller and the memory fabric abut the block, and the clocks,
# the translation unit, the register bus and the scan pads arrive through
# chip repeaters, so every input is driven by a drive-4 buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Loads
# Each output drives one partner register input behind at most 50 um of
# wire (0.17 fF/um) to the partner or to a chip repeater.
set_load 10 [all_outputs]

# Port budgets
# Every budget counts from the mean clock arrival at the port registers.
# The earliest input is taken as the partner's launch edge itself, and a
# partner register needs no hold time from an output. The shift mode keeps
# the functional budgets in ps, because a partner's delay does not scale
# with the test clock.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_csr]

# Link ingress, abutted to the link controller
set_input_delay {*}$core_clock -max 470 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 470 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# Translation requests and responses
set_input_delay {*}$core_clock -max 590 $xlat_inputs
set_input_delay {*}$core_clock -min 0 $xlat_inputs
set_output_delay {*}$core_clock -max 590 $xlat_outputs
set_output_delay {*}$core_clock -min 0 $xlat_outputs

# AXI4 write channels to the memory fabric
set_input_delay {*}$core_clock -max 590 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 590 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# AXI4-Lite and the fault interrupt, half the functional clk_csr period
set_input_delay {*}$register_clock -max 1176 $csr_inputs
set_input_delay {*}$register_clock -min 0 $csr_inputs
set_output_delay {*}$register_clock -max 1176 $csr_outputs
set_output_delay {*}$register_clock -min 0 $csr_outputs

# Resets
# Both resets assert asynchronously and are released through a two-flop
# synchronizer on each clock, so the path from the port is bounded to one
# core period instead of timed against a clock, and has no hold check.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n rst_csr_n}]
set_false_path -hold -from [get_ports {rst_n rst_csr_n}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
