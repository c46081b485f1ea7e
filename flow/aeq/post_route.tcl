set stage_input $env(TOP_BUILD)/post_repair.odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl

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

# ROUTING AGAIN
# Every signal net but the clocks loses its wires and the die is routed again, global and detailed, as in grt.tcl
# and route.tcl.
# Routing only the changed nets among the kept wires did not end: on top-r5 (1,484 changed nets) the new cells sat
# under kept wires, the first pass over the die left 15,989 markers and the second had 9,305 left at 60% when the
# stage reached its 60-minute bound; a pin whose neighbour changed also lost its access point (DRT-1231) and
# stopped the router. The first route of the same die ended with no marker in 51 minutes.
# The clock nets keep their wires, so that the trees stay as balanced as they were built. In run top-r6, with the
# clock nets routed again and the root buffer made SLVT by the trim, a port register's clock arrival stood 57 ps
# from the mean (45.5 ps allowed, 38.5 ps in top-r5).
# The input nets of the tap relays keep their first-route wires too, where repair left them routed and the route is
# within TOP_KEEP_RELAY_RATIO times the pins' half perimeter. Each runs from a channel across a tile row to the
# relay in the next channel, about 100 um on M7. The first route of top-r11 took all 107 that repair left routed
# straight across (at most 1.29 times the half perimeter), and the second routes of top-r12 and top-r13, from the
# same placement, took 9 of them round through V0 or the die's west edge (up to 550 um; -279.6 ps of setup at SS in
# top-r13), 8 of those among the 107. TOP_KEEP_RELAY_RATIO=0 routes them again with the rest.
# A net that the first route left in one of its markers (route_drc.rpt) is routed again: in run top-r14 the kept
# wire of net2064 still held the first route's short to VDD at a strap end, and the second route ended with that
# net at a spacing fault to the same strap end.
source $env(AEQ_ROOT)/flow/aeq/relay_wires.tcl
set keep_ratio [expr {[info exists env(TOP_KEEP_RELAY_RATIO)] ? $env(TOP_KEEP_RELAY_RATIO) : 1.3}]
set kept_relay_nets {}
if {$keep_ratio > 0} {
  set kept_relay_nets [straight_relay_nets $block $keep_ratio [marked_nets $env(TOP_BUILD)/route_drc.rpt]]
}
puts "post_route: [llength $kept_relay_nets] relay input nets keep their wires"
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || $net in $kept_relay_nets} continue
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "post_route: wires of $cleared nets removed"

# The obstructions at the strap ends (strap_ends.tcl) go in before pin_access, which loads the design into the
# detailed router: the router does not read it again, and on run top-r12 obstructions made after pin_access were
# not seen (the same M7 shorts to VDD at y = 206.94 um came back).
source $env(AEQ_ROOT)/flow/aeq/strap_ends.tcl
set strap_ends [strap_end_obstructions $block M7]

# CUGR places pins at the access points that the detailed router keeps in the database, and cells added by
# repair have none (GRT-0076), so access is computed first.
pin_access
report_time "pin access"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05
# The worst nets by slack go first, as in the first global route (grt.tcl, TOP_GRT_CRITICAL), which needs the
# constraints and placement parasitics: run top-r12 routed the die again without that option and left 1,097
# overflows at this global route, against the first route's 681.
set critical [expr {[info exists env(TOP_GRT_CRITICAL)] ? $env(TOP_GRT_CRITICAL) : 0}]
set critical_args {}
if {$critical > 0} {
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  set critical_args [list -critical_nets_percentage $critical]
}
global_route -use_cugr -allow_congestion -verbose {*}$critical_args
report_time "global route"

set trial_args [expr {[info exists env(TOP_DRT_ARGS)] ? $env(TOP_DRT_ARGS) : ""}]
detailed_route -output_drc $env(TOP_BUILD)/post_route_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$trial_args
remove_strap_end_obstructions $strap_ends
report_time "detailed route"

check_antennas
write_db $env(TOP_BUILD)/post_route.odb
report_time "stage"
