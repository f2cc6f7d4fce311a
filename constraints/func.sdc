# Functional mode: core_clk at 800 MHz on clk

create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]

# Port budgets count from the mean register clock arrival, so they hold
# before and after the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scheduler, north edge
set_input_delay {*}$outside -max 810 [qm_ports sch_* input]
set_input_delay {*}$outside -min 0 [qm_ports sch_* input]
set_output_delay {*}$outside -max 810 [qm_ports sch_* output]
set_output_delay {*}$outside -min 0 [qm_ports sch_* output]

# ingress, west edge
set_input_delay {*}$outside -max 560 [qm_ports ing_* input]
set_input_delay {*}$outside -min 0 [qm_ports ing_* input]
set_output_delay {*}$outside -max 560 [qm_ports ing_* output]
set_output_delay {*}$outside -min 0 [qm_ports ing_* output]

# egress, east edge
set_input_delay {*}$outside -max 620 [qm_ports egr_* input]
set_input_delay {*}$outside -min 0 [qm_ports egr_* input]
set_output_delay {*}$outside -max 620 [qm_ports egr_* output]
set_output_delay {*}$outside -min 0 [qm_ports egr_* output]

# reset and test ports
set other_inputs [qm_ports {rst_n scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -max 560 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 620 [qm_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [qm_ports scan_out[*]]
