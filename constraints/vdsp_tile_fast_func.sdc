# Written by flow/common/grades.py from constraints/vdsp_tile_func.sdc, the standard grade's
# file: the fast grade (1,228.8 MHz, 813.8 ps) changes only what follows
# the period. Edit the source and run the script again.
# CLOCK
set period 813.8
set setup_uncertainty 27
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift is off in functional mode: scan_en is held at 0 here and its paths
# are timed by the shift mode's constraints.
set_case_analysis 0 [get_ports scan_en]

# LOADS
set_load 10 [all_outputs]

# PORT BUDGETS
# Ports get 65% of the period less uncertainty outside the tile and keep 35%
# inside, counted from the mean clock arrival at the registers; rst_n has
# its own split below.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.65 * ($period - $setup_uncertainty)}]

# Broadcast and tile inputs
set inputs [get_ports {bc_valid bc_op[*] bc_data[*] tile_id[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# Reset
# rst_n enters the tile's logic with no register at the pin, so at the fast
# grade's period it keeps 75% of the period less uncertainty inside the
# tile and leaves 25% outside, where the top's path starts at a reset
# register beside the row. The two sides still add to the period less
# uncertainty.
set reset_budget [expr {0.25 * ($period - $setup_uncertainty)}]
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Result outputs
set outputs [get_ports {res_valid[*] res_data[*]}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
