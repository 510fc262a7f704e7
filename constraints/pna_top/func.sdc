# pna_top functional mode

# Sample clock, from the ADC clock generator on the west edge
create_clock -name clk_smp -period 7.352 [get_ports clk_smp]
set_clock_uncertainty -setup 0.22 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# Fabric clock, on the north edge
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# Functional mode: the tester holds test_mode low, so both clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the tester holds scan_en low, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# The tester's shift clock is idle in functional mode
set_case_analysis 0 [get_ports clk_scan]

source [file join [file dirname [info script]] environment.sdc]

# Port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set sample [at_mean_arrival clk_smp]
set fabric [at_mean_arrival clk_fab]

# ADC interface (west)
set_input_delay {*}$sample -max 3.3 [get_ports {adc*}]
set_input_delay {*}$sample -min 0.0 [get_ports {adc*}]

# Residual stream (east)
set_input_delay {*}$sample -max 3.0 [get_ports res_ready]
set_input_delay {*}$sample -min 0.0 [get_ports res_ready]
set_output_delay {*}$sample -max 3.0 [get_ports {res_data[*] res_valid res_last}]
set_output_delay {*}$sample -min 0.0 [get_ports {res_data[*] res_valid res_last}]

# AHB-Lite (north)
set_input_delay {*}$fabric -max 5.0 [get_ports {ahb_h*} -filter "direction == input"]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_h*} -filter "direction == input"]
set_output_delay {*}$fabric -max 4.5 [get_ports {ahb_h*} -filter "direction == output"]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_h*} -filter "direction == output"]

# Scan ports carry no functional data; they are timed against the sample
# clock, which clocks both ends of every chain, so that no port is left open.
set_input_delay {*}$sample -max 3.3 [get_ports {scan_in[*]}]
set_input_delay {*}$sample -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$sample -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$sample -min 0.0 [get_ports {scan_out[*]}]

# Crossings between clk_smp and clk_fab
# Every crossing is a held word behind a synchronized four-phase handshake, so
# only the travel time matters: bound it to one sample period, clock latency
# aside, and drop the hold check between the unrelated clocks.
set_max_delay 7.352 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_fab]
# Same crossing, other direction
set_max_delay 7.352 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_smp]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_fab]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_smp]

# Asynchronous resets
# Both reset ports assert asynchronously and are released through a reset
# synchronizer in each domain, so their arrival only needs a bound of one
# sample period and has no hold relation to either clock. The input delays
# only name a launching clock, and the bound replaces their timing.
set_input_delay -clock clk_smp 0.0 [get_ports rst_smp_n]
set_input_delay -clock clk_fab 0.0 [get_ports rst_fab_n]
set_max_delay 7.352 -ignore_clock_latency -from [get_ports {rst_smp_n rst_fab_n}]
# Reset release is synchronized in every domain
set_false_path -hold -from [get_ports {rst_smp_n rst_fab_n}]
