set stage_input $env(TOP_BUILD)/scan.odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK TREES
# The tree's nets run on M5 and above, so clock wires are estimated on M5 (19 ohm/um) rather than at the
# platform's mean of 51 ohm/um. The tile clock pins are sinks with the insertion delay of the tile's Liberty view,
# and the builder balances them against the top's flops. hclk gets its own small tree in the register block.
foreach corner $env(ASAP7_CORNERS) {
  set_wire_rc -clock -layer M5 -corner $corner
}
set clock_buffers [lmap drive {4 8 12f} {string cat BUFx$drive _ASAP7_75t_ $primary_vt}]
repair_clock_inverters

# Each clock port drives a single buffer at its pin, which becomes the root of its tree. Left to itself, the
# builder puts the root at the middle of the sinks, and the port's driver then takes 200 ps at SS to charge the
# wire to it.
set core [$block getCoreArea]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_vt]
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set tree_net [odb::dbNet_create $block ${port}_root]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set root [odb::dbInst_create $block $root_master ${port}_root_buffer]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $tree_net
  set pin_box [$bterm getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$root_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$root_master getHeight])}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
}

# PORT REGISTER BRANCHES
# The port registers stand at the die's edges, where the leaves of one tree over the whole die arrive up to 250 ps
# after the mean, and their port budgets count from that mean. Each group gets a branch of its own from the root,
# which the builder balances against the rest.
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_vt]
set clock_root [$block findNet clk_root]
foreach {branch patterns} {port_in {u_port_in/*} port_out_x {u_port_out_x/*} port_out_y {u_port_out_y/* u_port_out_valid/*}} {
  set branch_net [odb::dbNet_create $block clk_$branch]
  set branch_buffer [odb::dbInst_create $block $branch_master clk_${branch}_buffer]
  set x 0
  set y 0
  set sinks 0
  foreach iterm [$clock_root getITerms] {
    set name [[$iterm getInst] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        $iterm disconnect
        $iterm connect $branch_net
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
        break
      }
    }
  }
  [$branch_buffer findITerm A] connect $clock_root
  [$branch_buffer findITerm Y] connect $branch_net
  $branch_buffer setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
  $branch_buffer setPlacementStatus PLACED
  puts "clock branch $branch: $sinks port registers"
}
detailed_placement

clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS ON THE TREE
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_corners "after the tree"

# REPAIR
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 150
free_scan_enable
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
hold_scan_enable
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1
report_corners "repaired"
write_db $env(TOP_BUILD)/cts.odb
