set stage_input $env(TOP_BUILD)/route.odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl
set ::clock_tree_built 1

# Pin shapes of every net, to find the nets that need new wires
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set items {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend items [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

set before [net_pins $block]
set widths {}
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
}

# REPEATERS ON DETOURED ROUTES
# See detour_buffers.tcl. The nets that the first route had to take around the full crossing between H0 and H1
# get repeaters on that detour, in V1 and the channels east of TOP, before the post-route stage routes the whole
# die again: those nets are then held to the detour with their slew restored, and the crossing is left to the
# others. In run top-r7 the repeaters went in after the second route instead, and the route of their nets among
# the kept wires took the halves up to 1,004 um round (-1,911 ps at SS). A split net keeps its name on the driver's
# side, so its extracted RC, which holds the whole old route, is left out of the SPEF read here.
# TOP_DETOUR_REPEATERS=1 turns them on (run top-r8); by default they stay out, because top-r8 closed worse than
# top-r6 without them.
set spef $env(TOP_BUILD)/route.spef
set detour_split_nets {}
if {[info exists env(TOP_DETOUR_REPEATERS)] && $env(TOP_DETOUR_REPEATERS)} {
  source $env(AEQ_ROOT)/flow/aeq/detour_buffers.tcl
  insert_detour_repeaters $block
}
if {[llength $detour_split_nets]} {
  set split_file [open $env(TOP_BUILD)/post_repair_split_nets.txt w]
  puts $split_file [join $detour_split_nets \n]
  close $split_file
  set kept_spef $env(TOP_BUILD)/post_repair_kept.spef
  puts [exec python3 $env(AEQ_ROOT)/flow/common/spef_drop_nets.py $spef $kept_spef \
    $env(TOP_BUILD)/post_repair_split_nets.txt]
  set spef $kept_spef
}

# PARASITICS
# Placement estimates first, so that the nets that repair changes are estimated from placement once they lose their
# extracted parasitics, instead of on wire load models (EST-0027).
estimate_parasitics -placement
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $spef
}
read_constraints
report_corners "routed"

# PORT REGISTER CLOCKS
# See port_clock_balance.tcl. TOP_PORT_BALANCE=0 leaves the delay chains as the tree stage built them.
if {![info exists env(TOP_PORT_BALANCE)] || $env(TOP_PORT_BALANCE)} {
  source $env(AEQ_ROOT)/flow/aeq/port_clock_balance.tcl
  report_corners "port clocks balanced"
}


# REPAIR ON EXTRACTED PARASITICS
# Slew and load first, then setup and hold. Every net is routed again in the next stage, so both repairs keep a
# margin.
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 10 -max_iterations 60
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
report_corners "repaired"

# SCAN INPUT HOLD
# The tiles' scan inputs need about 47 ps of hold at FF, and the trim's skew swaps move the clock of the register
# that the input delays refer to. On top-r18 the hold at scan_in[3] fell from +10 ps here to -8.2 ps at sign-off,
# so these four inputs are repaired once more against a minimum input delay TOP_SCAN_IN_HOLD_EXTRA ps earlier.
set scan_in_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$env(TOP_SCAN_IN_HOLD_EXTRA)}] $scan_in_ports
report_checks -path_delay min -through $scan_in_ports -format end -group_path_count 4
repair_timing -hold -hold_margin 10 -max_buffer_percent 1
report_checks -path_delay min -through $scan_in_ports -format end -group_path_count 4
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_in_ports
report_corners "scan inputs repaired"

# LEGALIZATION
# Cells that kept their width are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $widths $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[[$inst getMaster] getWidth] == [dict get $widths $name]} {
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

set after [net_pins $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
puts "post_repair: $changed nets changed their pins"

# The next stage keeps the clock nets' wires. A clock net whose pins changed or moved here (a resized flop that
# legalization moved) loses its wire, so that the next stage routes it again: in run top-r9 five clock leaf nets
# kept wires that no longer reached their pins, and sign-off found them open in the extracted parasitics.
set reopened 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK" && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr reopened
  }
}
puts "post_repair: wires of $reopened clock nets removed"

write_db $env(TOP_BUILD)/post_repair.odb
