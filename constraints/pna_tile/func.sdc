# pna_tile functional mode

# Sample clock, from the top's tree on the east edge
create_clock -name clk_smp -period 7.352 [get_ports clk_smp]
set_clock_uncertainty -setup 0.22 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# Scan stays idle in functional mode: the top holds test_mode low
set_case_analysis 0 [get_ports test_mode]
# Scan stays idle in functional mode: the top holds scan_en low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

# Port budgets
#
# Every tile input goes straight to a register and every output comes from a
# register, so the tile keeps only a short pin-to-register stage and leaves the
# rest of the cycle to the top. Of 7.352 ns less 0.22 ns of uncertainty
# (7.13 ns), we give the outside 5.0 ns on every port: that covers the top's
# clock-to-output (about 0.5 ns at the slow corner), the wire across the spine
# or the broadcast of the frequency words to four tiles (up to about 2 ns with
# buffers), setup at the far register and the 0.8 ns of skew allowed across
# tiles and top. The tile then has 2.13 ns from pin to register or from
# register to pin. At the top the ADC input budget is 3.3 ns, which leaves the
# top's own wire from port to tile pin 1.7 ns. Minimum delays of zero hold the
# tile's side of every path to the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_smp]

# ADC interface (west)
set_input_delay {*}$outside -max 5.0 [get_ports {adc_data[*] adc_strobe}]
set_input_delay {*}$outside -min 0.0 [get_ports {adc_data[*] adc_strobe}]

# Reset, configuration and frequency words (east)
set_input_delay {*}$outside -max 5.0 [get_ports {rst_smp_n cfg_* freq_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_smp_n cfg_* freq_*}]

# Phase words and status (east)
set_output_delay {*}$outside -max 5.0 [get_ports {phase_* status[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {phase_* status[*]}]

# Scan chain links (south in, north out), timed like any other tile port
set_input_delay {*}$outside -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
# Each segment ends in a lockup latch that opens on the falling edge, so
# scan_out leaves half a cycle late and the outside keeps 1.5 ns of the cycle.
set_output_delay {*}$outside -max 1.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
