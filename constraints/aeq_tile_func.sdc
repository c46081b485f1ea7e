source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow sets clock_tree_built once the tree exists, and sign-off always times the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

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
# Every tile input is launched by a transport register in a channel and every output is captured by one, so the
# wire between them is split evenly: the channel side gets half the period and the tile keeps the other half.
set outside [at_mean_arrival clk]
set channel_share 454

# Window and reset
set_input_delay {*}$outside -max $channel_share [get_ports {rst_n win_valid win_block win_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n win_valid win_block win_data[*]}]

# Taps
set_input_delay {*}$outside -max $channel_share [get_ports {tap_load tap_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tap_load tap_data[*]}]

# Configuration
set_input_delay {*}$outside -max $channel_share [get_ports {cfg_we cfg_addr[*] cfg_wdata[*] cfg_commit}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_we cfg_addr[*] cfg_wdata[*] cfg_commit}]

# Symbols and gradients
set_output_delay {*}$outside -max $channel_share [get_ports {sym_valid sym_data[*] grad_valid grad_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sym_valid sym_data[*] grad_valid grad_data[*]}]

# Scan
# scan_en is left free here, so functional and shift paths are both timed and both get hold repair.
set_input_delay {*}$outside -max $channel_share [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $channel_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
