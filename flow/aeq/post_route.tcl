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
# routed and are timed without wire (EST-0027), so the hold margin covers their wire.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 10 -max_iterations 60
repair_timing -hold -hold_margin 6 -max_buffer_percent 10
report_corners "repaired"
report_time "repair"

# LEGALIZATION
# Cells that kept their width are locked, so that only new and resized cells move and no other net changes.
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

# CHANGED NETS
# A net loses its wires only when one of its pin shapes changed, so a Vt swap keeps them.
set after [net_pins $block]
set changed {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed $name
}
puts "nets to route again: [llength $changed]"

# PIN ACCESS
# CUGR places pins at the access points that the detailed router stored in the database. Cells added by repair
# have none, and CUGR then stops with GRT-0076 (a net without guides). Access is computed once here and the
# detailed router reuses it.
pin_access
report_time "pin access"

# GLOBAL ROUTE
# CUGR plans every net again in about 30 s, with the adjustments of grt.tcl. Only the changed nets lost their wires.
# The incremental FastRoute is not used. It takes its iteration limit at -start_incremental, and with the default
# of 50 its maze stage on the 2,257 changed nets of top-r3 had not ended after 40 minutes. With none it put the
# vertical runs of the nets that cross a tile on M3 and M5, which the tile blocks (51,983 overflows), and the
# detailed router had 11,301 markers a tenth of the way through its first pass.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05
global_route -use_cugr -allow_congestion
report_time "global route"

# DETAILED ROUTE
# The first pass uses ripup mode 3, which on top-r3 left the same 737 markers a tenth of the way through as the
# router's own first iteration, where mode 1 left 19,166. Mode 0 routes no net without wires. The first pass
# works through the whole die and cost as much as the first pass of the full route. The TOP_POST_ROUTE_PASSES
# passes after it work only where markers are left (ripup mode 0).
# An ECO route can stop with DRT-1231 (a pin without access point) on nets that were not changed. Those nets lose
# their wires too and the router runs once more.
set passes [expr {[info exists env(TOP_POST_ROUTE_PASSES)] ? $env(TOP_POST_ROUTE_PASSES) : 6}]
set log_file $env(TOP_BUILD)/logs/post_route.log
proc access_nets {block log_file} {
  set nets {}
  set log [open $log_file]
  foreach line [split [read $log] \n] {
    if {![string match {*DRT-1231*} $line]} continue
    foreach word [regexp -all -inline {[^\s,;:()']+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $log
  return $nets
}

# Worker size, offset, maze iterations, DRC, marker and fixed-shape costs, marker decay, ripup mode, guides
proc route_passes {passes} {
  global env
  detailed_route -output_drc $env(TOP_BUILD)/post_route_drc.rpt -verbose 1 -no_pin_access -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  set offsets {-2 -5 0 -3 -1 -4}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set marker_cost [expr {$pass < 3 ? 32 : 64}]
    drt::step_dr 7 [lindex $offsets [expr {($pass - 1) % 6}]] 8 8 $marker_cost 16 0.9 0 0
  }
  drt::step_end
}

if {[catch {route_passes $passes} message]} {
  if {$message ne "DRT-1231"} {
    error $message
  }
  set access [access_nets $block $log_file]
  if {[dict size $access] == 0} {
    error "post_route: DRT-1231 names no net that can be routed again"
  }
  puts "post_route: DRT-1231 on [dict size $access] nets ([join [dict keys $access] {, }]), routed again"
  dict for {name net} $access {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_passes $passes
}
report_time "detailed route"

check_antennas
write_db $env(TOP_BUILD)/post_route.odb
report_time "stage"
