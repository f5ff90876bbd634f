# mdfe timing constraints for placement, clock trees and routing

source constraints/mdfe_func.sdc

# Test controls
# Free scan_en and test_mode during layout, so that both inputs of every scan mux and of the reset bypass are timed
# and the shift paths get their hold repair too. Sign-off holds them per mode by case analysis. Neither port gets a
# delay, so the paths that start at them stay untimed here.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]

# clk: BIST start
# Time hold on bist_start from the mean clock arrival, as the shift constraints do, so that hold repair leaves its
# synchroniser a margin like every other path. The functional file drops that check in one false path with rst_n's,
# which a timer may take back whole, so rst_n's is set again. The delay is set for both sides, because a port's delays
# share one reference pin. The functional max-delay bound still replaces the setup check.
set outside [at_mean_arrival clk]
unset_path_exceptions -hold -from [get_ports {rst_n bist_start}]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$outside 0.0 [get_ports bist_start]

# Scan chains, with the shift mode's tester budgets on the functional clocks
set chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$outside -max 3.9 $chain_in
set_input_delay {*}$outside -min 0.0 $chain_in

set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 9.0 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[15]}]

# Slew
# A weak cell on a long net is slow and grows slower still with the slow corner's wire capacitance, so the
# layout keeps every slew under 0.8 ns, well inside the 2.5 ns that the slow library allows.
set_max_transition 0.8 [current_design]
