# First half of the closure ECO on the routed top (close.tcl): lists the nets whose pins stand over the slew bound
# TOP_CLOSE_SLEW (ps) at any corner on the extracted parasitics of TOP_CLOSE_INPUT, one net a line, into
# close_nets.txt. It runs in a session of its own, because close.tcl splits some of these nets and must then read
# the SPEF without them, which a session that has annotated them cannot undo. TOP_CLOSE_SLEW=0 leaves slew out:
# the list is written empty and the session ends.
if {$env(TOP_CLOSE_SLEW) == 0} {
  close [open [expr {[info exists env(ECO_LEVEL)] ? $env(ECO_BUILD) : $env(TOP_BUILD)}]/close_nets.txt w]
  puts "close_nets: TOP_CLOSE_SLEW is 0, no net listed"
  exit
}
set close_input $env(TOP_CLOSE_INPUT)
source $env(AEQ_ROOT)/flow/aeq/close_session.tcl
set ::clock_tree_built 1
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $env(TOP_CLOSE_SPEF)
}
read_constraints
set_max_transition $env(TOP_CLOSE_SLEW) [current_design]
report_corners "routed"

set nets {}
set ports 0
foreach corner $env(ASAP7_CORNERS) {
  set file $close_build/close_slew_$corner.rpt
  report_check_types -max_slew -violators -corner $corner > $file
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    # A port has no Liberty limit, and sign-off judges the cells' pins alone: ports over the bound are counted
    # and left.
    if {[$block findBTerm $name] ne "NULL"} {
      incr ports
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "close_nets: no pin or port $name in $file"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "close_nets: $name has no net"
    }
    dict set nets [get_full_name $net] $corner
  }
  close $report
}
set out [open $close_build/close_nets.txt w]
foreach name [dict keys $nets] {
  puts $out $name
}
close $out
puts "close_nets: [dict size $nets] nets over $env(TOP_CLOSE_SLEW) ps of slew at cell pins; $ports port entries left"
