# pna_top scan shift mode

# Shift clock from the tester, on the south edge
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.0 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Shift mode: test_mode high selects clk_scan in both clock muxes and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan_en high selects the scan path of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_smp_n released during shift, since the reset port then drives the registers directly
set_case_analysis 1 [get_ports rst_smp_n]
# The tester holds rst_fab_n released during shift, since the reset port then drives the registers directly
set_case_analysis 1 [get_ports rst_fab_n]

# The functional clocks are stopped during shift
set_case_analysis 0 [get_ports clk_smp]
# The functional clocks are stopped during shift
set_case_analysis 0 [get_ports clk_fab]

source [file join [file dirname [info script]] environment.sdc]

# Port budgets
# The tester drives scan_in and strobes scan_out once per 40 ns shift cycle.
# Functional ports only reach the data inputs of scan flops, which shift
# ignores, and are held to the same budget so that no path stays open.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk_scan]

# Scan chains (south)
set_input_delay {*}$tester -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
set_input_delay {*}$tester -max 10.0 [get_ports {adc* res_ready ahb_h*} -filter "direction == input"]
set_input_delay {*}$tester -min 0.0 [get_ports {adc* res_ready ahb_h*} -filter "direction == input"]
set_output_delay {*}$tester -max 10.0 [get_ports {res_data[*] res_valid res_last ahb_h*} -filter "direction == output"]
set_output_delay {*}$tester -min 0.0 [get_ports {res_data[*] res_valid res_last ahb_h*} -filter "direction == output"]
