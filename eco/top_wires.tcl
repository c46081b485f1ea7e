# Removes the wires of every signal net but the clock nets and returns their count. The top's ECO routes keep the
# clock trees' wires, as the frozen flow's post-route stage does: in run top-r6, with the clock nets routed again,
# a port register's clock arrival moved to 57 ps from the mean (45.5 ps allowed).
# Nets in kept keep their wires too (the straight tap relay inputs, flow/aeq/relay_wires.tcl).
proc destroy_signal_wires {block {kept {}}} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || $net in $kept} continue
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}
