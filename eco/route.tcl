set eco_input $env(ECO_BUILD)/swap.odb
source $env(AEQ_ROOT)/eco/eco_level.tcl

# GLOBAL ROUTE
# Guides for every net. The router keeps the wires that the swap stage left on unchanged nets.
if {$level eq "tile"} {
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -congestion_report_file $eco_build/grt_congestion.rpt -verbose
} else {
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.05
  global_route -use_cugr -allow_congestion -verbose
}

# DETAILED ROUTE
# The top stops after 30 iterations, as its flow does, so that a run with markers left still ends.
set route_args {}
if {$level eq "top"} {
  set route_args {-droute_end_iter 30}
}
# A pin that the kept wires of its neighbours leave without an access point stops the router (DRT-1231). The
# wires of every net on that cell and on the cells that touch it are then removed, and the route runs again.
proc clear_around {block pin_name} {
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $inst_name for a pin without access"
  }
  set box [$inst getBBox]
  set cleared 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] || [$other_box xMin] > [$box xMax] ||
        [$other_box yMax] < [$box yMin] || [$other_box yMin] > [$box yMax]} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return $cleared
}

set log_name $eco_build/logs/route.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $eco_build/route_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$route_args} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt >= 4} {
    error $message
  }
  set log [open $log_name]
  set found [dict create]
  foreach {- pin_name} [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] {
    dict set found $pin_name 1
  }
  close $log
  set cleared 0
  foreach pin_name [dict keys $found] {
    incr cleared [clear_around $block $pin_name]
  }
  puts "route attempt $attempt stopped on a pin without access; wires of $cleared nets removed"
}
check_antennas
write_db $eco_build/route.odb
