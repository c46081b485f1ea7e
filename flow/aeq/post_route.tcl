set stage_input $env(TOP_BUILD)/route.odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl
set ::clock_tree_built 1

# TIME AND MEMORY LIMITS
# A running router cannot be stopped from Tcl, so a watchdog shell ends the session once it has run
# TOP_POST_ROUTE_LIMIT seconds or holds more than TOP_POST_ROUTE_MEMORY GB, and says so in the log. It ends by
# itself with the session.
set time_limit [expr {[info exists env(TOP_POST_ROUTE_LIMIT)] ? $env(TOP_POST_ROUTE_LIMIT) : 1800}]
set memory_limit [expr {[info exists env(TOP_POST_ROUTE_MEMORY)] ? $env(TOP_POST_ROUTE_MEMORY) : 18}]
set memory_kb [expr {int($memory_limit * 1048576)}]
set stage_start [clock seconds]
set session [pid]
exec sh -c "end=\$((\$(date +%s) + $time_limit)); while kill -0 $session 2>/dev/null; do \
  if \[ \$(date +%s) -ge \$end \]; then echo 'post_route: stopped by its time limit of $time_limit s'; \
  kill -TERM $session; exit 0; fi; \
  rss=\$(awk '/VmRSS/ {print \$2}' /proc/$session/status 2>/dev/null); \
  if \[ -n \"\$rss\" \] && \[ \$rss -gt $memory_kb \]; then \
  echo \"post_route: stopped at \$rss kB resident, over its memory limit of $memory_limit GB\"; \
  kill -TERM $session; exit 0; fi; sleep 2; done" >@ stdout 2>@ stderr &

proc report_time {step} {
  global stage_start
  puts [format "post_route: %s done at %d s" $step [expr {[clock seconds] - $stage_start}]]
}

# PARASITICS
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $env(TOP_BUILD)/route.spef
}
read_constraints
report_corners "routed"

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

# REPAIR ON EXTRACTED PARASITICS
# Slew and load first, then setup and hold. Nets that repair creates or splits have no parasitics until they are
# routed and are timed without wire (EST-0027), and every net is routed again below, so both repairs keep a margin.
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 10 -max_iterations 60
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
report_corners "repaired"
report_time "repair"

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
puts "post_route: $changed nets changed their pins"

# ROUTING AGAIN
# Every signal net loses its wires and the die is routed again, global and detailed, as in grt.tcl and route.tcl.
# Routing only the changed nets among the kept wires did not end: on top-r5 (1,484 changed nets) the new cells sat
# under kept wires, the first pass over the die left 15,989 markers and the second had 9,305 left at 60% when the
# stage reached its 60-minute bound; a pin whose neighbour changed also lost its access point (DRT-1231) and
# stopped the router. The first route of the same die ended with no marker in 51 minutes.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "post_route: wires of $cleared nets removed"

# CUGR places pins at the access points that the detailed router keeps in the database, and cells added by
# repair have none (GRT-0076), so access is computed first.
pin_access
report_time "pin access"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05
global_route -use_cugr -allow_congestion -verbose
report_time "global route"

set trial_args [expr {[info exists env(TOP_DRT_ARGS)] ? $env(TOP_DRT_ARGS) : ""}]
detailed_route -output_drc $env(TOP_BUILD)/post_route_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$trial_args
report_time "detailed route"

check_antennas
write_db $env(TOP_BUILD)/post_route.odb
report_time "stage"
