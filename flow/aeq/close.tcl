# CLOSURE ECO ON THE ROUTED TOP
# The last misses of the routed top are mended on its database, with every wire that they do not touch kept:
# - Slew. The pins over sign-off's limit stand at the ends of nets that the router took round a tile instead of over
#   it (runs top-r14 and top-r16: 300 to 470 um of route between pins 100 to 130 um apart, up to 1.18 ns of slew).
#   close_nets.tcl lists the nets over TOP_CLOSE_SLEW ps; each that is detoured gets repeaters on its routed path
#   (detour_buffers.tcl), and a clock net gets a second driver for the half of its loads farther east.
# - Setup and hold, by sizing and hold buffers on the extracted parasitics.
# Changed and new cells are legalized with every other cell locked, and the nets whose pins changed or moved lose
# their wires; route_fix.tcl then routes them among the kept wires of all other nets.
set close_input $env(TOP_CLOSE_INPUT)
source $env(AEQ_ROOT)/flow/aeq/close_session.tcl
set ::clock_tree_built 1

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
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# NETS OVER THE SLEW BOUND
set listed {}
set list_file [open $close_build/close_nets.txt]
foreach name [split [read $list_file] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "close: no net $name"
  }
  dict set listed $name $net
}
close $list_file
puts "close: [dict size $listed] nets over the slew bound"

# REPEATERS ON THE DETOURED ONES
set detour_min_length [expr {[info exists env(TOP_CLOSE_DETOUR_MIN)] ? $env(TOP_CLOSE_DETOUR_MIN) : 150.0}]
set env(DETOUR_MIN_LENGTH) $detour_min_length
set env(DETOUR_RATIO) 1.5
set env(DETOUR_SPACING) [expr {[info exists env(TOP_CLOSE_SPACING)] ? $env(TOP_CLOSE_SPACING) : 120.0}]
set env(DETOUR_MAX_REPEATERS) 3
source $env(AEQ_ROOT)/flow/aeq/detour_buffers.tcl
set detour_only_nets $listed
set detour_split_nets {}
# An empty list would let insert_detour_repeaters take every detoured net.
set repeaters 0
if {[dict size $listed]} {
  set repeaters [insert_detour_repeaters $block]
}

# SECOND DRIVERS ON CLOCK NETS
# A listed clock net with four loads or more gets a copy of its driver beside it, on the same input, which takes
# the loads east of the median; the copy's net takes the first's wiring rule.
set clock_split 0
dict for {name net} $listed {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] < 4} {
    puts "close: clock net $name left as it is ([llength $loads] loads)"
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  set copy [odb::dbInst_create $block $master [$inst getName]_east]
  set copy_net [odb::dbNet_create $block ${name}_east]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set loads [lsort -integer -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  foreach entry [lrange $loads $half end] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [$inst getLocation] x y
  $copy setOrient [$inst getOrient]
  $copy setLocation [expr {$x + [$master getWidth]}] $y
  $copy setPlacementStatus PLACED
  lappend detour_split_nets $name
  incr clock_split
  puts "close: clock net $name split, [expr {[llength $loads] - $half}] loads moved to ${name}_east"
}
puts "close: $repeaters repeaters, $clock_split clock nets split"

# PARASITICS
# Placement estimates first, for the nets that the repeaters and repair make; then the SPEF without the split nets,
# whose extracted RC still holds the whole old route.
set spef $env(TOP_CLOSE_SPEF)
if {[llength $detour_split_nets]} {
  set split_file [open $close_build/close_split_nets.txt w]
  puts $split_file [join [lsort -unique $detour_split_nets] \n]
  close $split_file
  set spef $close_build/close_kept.spef
  puts [exec python3 $env(AEQ_ROOT)/flow/common/spef_drop_nets.py $env(TOP_CLOSE_SPEF) $spef \
    $close_build/close_split_nets.txt]
}
estimate_parasitics -placement
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $spef
}
read_constraints
# TOP_CLOSE_SLEW=0 leaves slew as it is: no repeaters (close_nets.txt is empty) and no repair_design.
if {$env(TOP_CLOSE_SLEW) > 0} {
  set_max_transition $env(TOP_CLOSE_SLEW) [current_design]
}
report_corners "repeaters"

# REPAIR
# The global router's callbacks on a cell change crash unless it is set up for incremental work (post_eco.tcl).
global_route -start_incremental
if {$env(TOP_CLOSE_SLEW) > 0} {
  repair_design
}
# On top-r19s's trimmed database the sizing's worst slack stopped improving after about 450 moves.
repair_timing -setup -setup_margin $env(TOP_CLOSE_SETUP_MARGIN) -sequence sizeup,vt_swap -repair_tns 100 \
  -max_iterations $env(TOP_CLOSE_ITERATIONS)
repair_timing -hold -hold_margin $env(TOP_CLOSE_HOLD_MARGIN) -max_buffer_percent 1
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
# Every net whose pins changed or moved loses its wire, clock nets too.
set after [net_pins $block]
set stale 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr stale
}
puts "close: [dict size $changed] cells changed or added, $stale nets to route again"
write_db $close_build/close.odb
