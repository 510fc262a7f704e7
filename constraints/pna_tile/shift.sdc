# pna_tile scan shift mode

# Shift clock, reaching the tile on its clk_smp port through the top's clock mux
create_clock -name clk_scan -period 40.0 [get_ports clk_smp]
set_clock_uncertainty -setup 1.0 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Shift mode: the top holds test_mode high
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the top holds scan_en high
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

# Port budgets
#
# A chain leaves a tile on its north edge and enters the next tile on its south
# edge across a channel of under 30 um, so the link is a short wire. Each side
# takes half of the 40 ns shift cycle. The functional ports only reach the data
# inputs of scan flops, which shift ignores, and get the same budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]

# Scan chain links
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
# The lockup latch at the end of each segment launches on the falling edge
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
set_input_delay {*}$outside -max 20.0 [get_ports {adc_data[*] adc_strobe rst_smp_n cfg_* freq_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {adc_data[*] adc_strobe rst_smp_n cfg_* freq_*}]
set_output_delay {*}$outside -max 20.0 [get_ports {phase_* status[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {phase_* status[*]}]
