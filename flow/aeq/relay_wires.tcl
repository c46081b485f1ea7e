# TAP RELAY WIRES
# The input net of a tap relay runs from a channel across a tile row to the relay in the next channel, about 100 um
# on M7 (place.tcl, Y TAP RELAYS). The first route takes them straight across; a second route of the whole die
# from the same placement took some of them round through V0 or the die's west edge (runs top-r12 and top-r13, up
# to 550 um). The stages that route the top again keep the wires of those that are straight.

source $env(AEQ_ROOT)/flow/aeq/detour_buffers.tcl

# Names of the nets in a detailed router's marker report, as a dict. A missing report is an error.
proc marked_nets {report} {
  if {![file exists $report]} {
    error "relay_wires: no marker report $report"
  }
  set names [dict create]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names $name 1
    }
  }
  close $handle
  return $names
}

# The relay input nets whose wire is at most ratio times their pins' half perimeter, touches every pin of the net
# (a stage that changed a net's pins may have left its old wire) and is in no marker of the given dict.
proc straight_relay_nets {block ratio marked} {
  set kept {}
  foreach inst [$block getInsts] {
    if {![string match {[xy]_tap_relay_*} [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} continue
    if {[dict exists $marked [$net getName]]} continue
    set box [$net getTermBBox]
    if {[detour_wire_length $wire] > $ratio * ([$box dx] + [$box dy])} continue
    set nodes [dict keys [detour_wire_graph $wire]]
    set reaches 1
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set found 0
      foreach node $nodes {
        lassign $node x y
        if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} {
          set found 1
          break
        }
      }
      if {!$found} {
        set reaches 0
        break
      }
    }
    if {$reaches} {
      lappend kept $net
    }
  }
  return $kept
}
