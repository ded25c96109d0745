# Constraints of the small flat timing case

# A 20 ps clock, which no register path can meet
create_clock -name clk -period 20 [get_ports clk]
set_input_delay -clock clk 0 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
