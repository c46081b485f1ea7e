source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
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
set core_outside [at_mean_arrival clk]

# Samples
set_input_delay {*}$core_outside -max 400 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*]}]

# Carrier recovery
set_output_delay {*}$core_outside -max 320 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data[*]}]

# Core scan chains
set_input_delay {*}$core_outside -max 182 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 182 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# FABRIC PORTS
set fabric_outside [at_mean_arrival hclk]

# AHB-Lite
set_input_delay {*}$fabric_outside -max 1100 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric_outside -max 1100 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Fabric scan chain
set_input_delay {*}$fabric_outside -max 500 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric_outside -max 500 [get_ports {scan_out[4]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[4]}]

# SCAN ENABLE
# scan_en is static in function. Left free, it would have to reach every flop and tile of both domains within a
# fifth of the fabric period, so it is held at 0 here. The shift mode times every path from it.
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 182 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# ASYNCHRONOUS RESETS
# rst_n and hresetn only assert the reset synchronizers, which release on their own clock, so the pins carry no
# clock. Bound the assertion to one core period from the pin.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Removal is timed from the synchronizers' own release, not from the pins.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLOCK DOMAIN CROSSINGS
# Every path from clk to hclk enters a two-flop synchronizer or is held data qualified by a synchronized request
# or acknowledge. The bound keeps it within one core period, so held data settles before its qualifier has passed
# two synchronizer stages.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from hclk to clk, for the configuration snapshot, the readback request and their synchronizers.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# As above, from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
