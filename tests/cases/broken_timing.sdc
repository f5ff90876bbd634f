# Deliberately broken constraints, read after a mode's own by the routed timing check's failure run

# A port that does not exist
set_input_delay -clock clk 1.0 [get_ports no_such_port]

# reg_clk removed, which leaves its registers unconstrained
delete_clock [get_clocks reg_clk]

# Setup uncertainty beyond the period
set_clock_uncertainty -setup 8.0 [get_clocks clk]
