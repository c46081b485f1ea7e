source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# The flow sets clock_tree_built once the trees exist, and sign-off always times the built trees.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk hclk}]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE PORTS
# The tester drives and samples every port with a fifth of the shift period outside.
set core_outside [at_mean_arrival clk]
set tester_share 2000

# Scan chains 0 to 3
set_input_delay {*}$core_outside -max $tester_share [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max $tester_share [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# Samples and carrier recovery
set_input_delay {*}$core_outside -max $tester_share [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_outside -max $tester_share [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data[*]}]

# FABRIC PORTS
set fabric_outside [at_mean_arrival hclk]

# SCAN ENABLE
# scan_en is left free, so its paths to the scan flops and clock gates of both domains are timed, each against
# its own domain's shift clock. Its launch on the other domain's clock repeats a path that is timed already, and it
# is cut, since a bound on it would have to cover the tester's 2 ns.
set_input_delay {*}$core_outside -max $tester_share [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max $tester_share -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# Scan chain 4
set_input_delay {*}$fabric_outside -max $tester_share [get_ports {scan_in[4]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric_outside -max $tester_share [get_ports {scan_out[4]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[4]}]

# AHB-Lite
set_input_delay {*}$fabric_outside -max $tester_share [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric_outside -max $tester_share [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# ASYNCHRONOUS RESETS
# rst_n and hresetn only assert the reset synchronizers, which release on their own clock, so the pins carry no
# clock. Bound the assertion to one core period from the pin.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Removal is timed from the synchronizers' own release, not from the pins.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLOCK DOMAIN CROSSINGS
# The two shift clocks come from separate pins with no stated phase, and no chain crosses between them. The
# functional crossings keep the bound of the functional mode.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from hclk to clk.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are not related, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# As above, from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
