source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow sets clock_tree_built once the tree exists, and sign-off always times the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# Shift holds the scan enable at 1, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays get 10% at every corner and its setup checks 10% more.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port with a fifth of the shift period outside.
set outside [at_mean_arrival clk]
set tester_share 2000

# Scan chains
set_input_delay {*}$outside -max $tester_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $tester_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional inputs and outputs
set_input_delay {*}$outside -max $tester_share [get_ports {rst_n win_* tap_* cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n win_* tap_* cfg_*}]
set_output_delay {*}$outside -max $tester_share [get_ports {sym_* grad_*}]
set_output_delay {*}$outside -min 0 [get_ports {sym_* grad_*}]
