# Scan shift mode: scan_clk at 100 MHz on clk

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test mode holds the internal reset to the pin for the whole test. scan_en
# stays a timed input, so shift, capture and the enable tree are all timed.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every port, 5 ns outside
set inputs [qm_ports {sch_* ing_* egr_* rst_n scan_in[*] scan_en scan_mode} input]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
