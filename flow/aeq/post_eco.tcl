# Last repair on the extracted parasitics of the routed top: setup by Vt swaps and larger drivers, hold by buffers.
# Changed and new cells are legalized with every other cell locked, and the nets on them lose their wires, which
# route_fix.tcl routes again among the kept wires of all other nets.
set stage_input $env(TOP_BUILD)/$env(POST_ECO_INPUT).odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl
set ::clock_tree_built 1

# PARASITICS
estimate_parasitics -placement
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $env(TOP_BUILD)/$env(POST_ECO_INPUT).spef
}
read_constraints
report_corners "routed"

set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# REPAIR
# The global router's callbacks on a cell change crash unless it is set up for incremental work. Its routes are
# not used: the changed nets get guides from CUGR in route_fix.tcl.
global_route -start_incremental
# Slew and load first: a net that the router took round a detour (run top-r11: 119 fF and 2.1 ns of slew into a
# tile's tap pin, -163.7 ps) needs a buffer, which sizing alone does not give.
repair_design
repair_timing -setup -setup_margin 5 -sequence vt_swap,sizeup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
report_corners "repaired"

# LEGALIZATION
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# STALE WIRES
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $changed $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "post_eco: [dict size $changed] cells changed or added, [dict size $nets] nets to route again"
write_db $env(TOP_BUILD)/post_eco.odb
