# Makes the Vt swaps of TRIM_SWAPS on TRIM_INPUT and writes TRIM_OUTPUT. The session reads nothing but the
# database, and the stage stops if a net on a swapped cell loses its wires or a pin shape changes.
read_db $env(TRIM_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set swaps [open $env(TRIM_SWAPS)]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "trim_apply: no instance $name or no master $master_name"
  }
  set shapes {}
  set wired {}
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend wired $net [expr {[$net getWire] ne "NULL"}]
    }
  }
  $inst swapMaster $master
  set index 0
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [lindex $shapes $index]} {
      error "trim_apply: a pin of $name changed its shape"
    }
    incr index
  }
  foreach {net had_wire} $wired {
    if {$had_wire && [$net getWire] eq "NULL"} {
      error "trim_apply: net [$net getName] lost its wires"
    }
  }
  incr count
}
close $swaps
puts "trim_apply: $count Vt swaps made"
write_db $env(TRIM_OUTPUT)
