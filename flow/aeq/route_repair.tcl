# ECO for the router markers of the routed top. On trial: top.mk does not call it yet, and its output goes to
# TOP_REPAIR_DIR (default the build folder).
set stage_input $env(TOP_BUILD)/route.odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTER MARKERS
# The markers that the router leaves at the top are M6 jogs between two M7 tracks at a tile's edge, which reach
# into the tile and short its M6 supply. The signal nets of every marker lose their wires and are routed again in
# their guides, with the rest of the routing in place.
set out_dir [expr {[info exists env(TOP_REPAIR_DIR)] ? $env(TOP_REPAIR_DIR) : $env(TOP_BUILD)}]
set marker_nets [dict create]
set report [open $env(TOP_BUILD)/route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {srcs: (.*)} $line -> sources]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "marker net $name not found"
      }
      if {![$net isSpecial]} {
        dict set marker_nets [$net getName] $net
      }
    }
  }
}
close $report
puts "marker nets: [dict size $marker_nets] ([join [dict keys $marker_nets] {, }])"
dict for {name net} $marker_nets {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $out_dir/route_repair_drc.rpt -verbose 1 {*}$env(TOP_DRT_ARGS)
write_db $out_dir/route_repair.odb
