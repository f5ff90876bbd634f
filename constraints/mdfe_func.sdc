# mdfe timing constraints, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 6.944 [get_ports clk]
set_clock_uncertainty -setup 0.20832 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Hold scan_en and test_mode low, as the system does in operation, so that the scan muxes and the reset bypass drop out of every path.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Hold scan_in low too. With scan_en low it reaches only the idle scan inputs of the flops, so it has nothing to time here.
set_case_analysis 0 [get_ports scan_in*]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_load 0.030 [get_ports {reg_rdata* reg_ack scan_out* bist_done bist_fail}]

# SRAM data outputs
# Hold the SRAM data outputs to 64 fF, the limit that the kit's Liberty of both macros states. The flow platform's
# view of the single-port macro gives it as 6.4e-14 in pF, which no load meets, so the limit is set here as well.
set_max_capacitance 0.064 [get_pins {u_weight_mem_*.u_macro/A_DOUT[*] u_cov_mem_*.u_macro/A_DOUT[*]
    u_hist_mem_*.u_macro/A_DOUT[*] u_prof_mem_*.u_macro/B_DOUT[*]}]

# clk: stream input
set outside [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$outside -max 3.1 $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in
set_output_delay {*}$outside -max 3.1 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# clk: stream output
set stream_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$outside -max 3.9 $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out
set_input_delay {*}$outside -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# clk: reset and BIST
# The zero delay only names the clock. The bounds below replace its checks.
set_input_delay -clock clk 0.0 [get_ports {rst_n bist_start}]
# Bound rst_n and bist_start to one clk period from the pin. rst_n is released through the core reset synchroniser and bist_start
# is a level taken by a two-flop synchroniser, so the bound only keeps each within a cycle of its first stage.
set_max_delay -ignore_clock_latency 6.944 -from [get_ports {rst_n bist_start}]
# Drop hold and removal on them, since an asynchronous edge has no fixed relation to clk.
set_false_path -hold -from [get_ports {rst_n bist_start}]
# Bound bist_done and bist_fail to one clk period. They are static levels from clk registers and are read long after they settle.
set_max_delay -ignore_clock_latency 6.944 -to [get_ports {bist_done bist_fail}]

# reg_clk: register port
set outside [at_mean_arrival reg_clk]
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_rdata* reg_ack}]
set_input_delay {*}$outside -max 9.0 $register_in
set_input_delay {*}$outside -min 0.0 $register_in
set_output_delay {*}$outside -max 9.0 $register_out
set_output_delay {*}$outside -min 0.0 $register_out

# reg_clk: reset
# The zero delay only names the clock. The bounds below replace its checks.
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
# Bound reg_rst_n to one reg_clk period from the pin. It asserts asynchronously and is released through the register-port
# reset synchroniser, so the bound only keeps it within a cycle of that synchroniser.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports reg_rst_n]
# Drop hold and removal on it, since an asynchronous edge has no fixed relation to reg_clk.
set_false_path -hold -from [get_ports reg_rst_n]

# Between reg_clk and clk
# Bound reg_clk to clk at one clk period. These paths are handshake requests into two-flop synchronisers, and address and write
# data that stay still while the request crosses. At this bound the data settles a full clk cycle before the synchronised request can enable its capture.
set_max_delay -ignore_clock_latency 6.944 -from [get_clocks reg_clk] -to [get_clocks clk]
# Drop hold between the two clocks, which have no fixed phase.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound clk to reg_clk at one clk period, the faster clock. These paths are the acknowledge into a two-flop synchroniser and
# the held read data, which then settles well before the two reg_clk edges that the acknowledge takes to pass.
set_max_delay -ignore_clock_latency 6.944 -from [get_clocks clk] -to [get_clocks reg_clk]
# Drop hold between the two clocks, which have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Scan outputs
# Bound scan_out to one clk period. In operation it only follows the last flop of each chain, which nothing outside reads.
set_max_delay -ignore_clock_latency 6.944 -to [get_ports scan_out*]
