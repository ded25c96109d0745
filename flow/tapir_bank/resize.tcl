# Bank repair before detailed placement

# Free scan_en while repair_design runs. The functional mode holds it at 0,
# and the resizer leaves a constant net alone, which would leave over 4,000
# SE pins on one unbuffered net. The next step reads the constraints again.
unset_case_analysis [get_ports scan_en]

# Put the port buffers at their pins, then size the output drivers
source flow/tapir_bank/port_cells.tcl
source flow/tapir_bank/port_drivers.tcl
