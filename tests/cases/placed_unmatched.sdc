create_clock -name clk -period 943 [get_ports clk]
set_input_delay -clock clk -max 380 [get_ports prs_strobe]
