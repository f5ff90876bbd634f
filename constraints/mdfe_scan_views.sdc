# mdfe timing constraints for the timing views, switch between scan shift and capture

# Shift constraints without the input drivers
source constraints/mdfe_shift_views.sdc

# Test controls
# Free scan_en, which the shift constraints hold high, so that the views give its setup and hold at the scan flops
# and clock gates for the tester's switch between shift and capture. test_mode stays high through both.
unset_case_analysis [get_ports scan_en]

# clk and reg_clk: scan enable
# scan_en reaches the flops of both clocks, so it gets the tester's budget on each of them.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
