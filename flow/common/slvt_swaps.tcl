# SLVT SHARE BY VT SWAPS
# SLVT cells go to LVT, those with the most setup slack first, until at most max_pct percent of the cells are SLVT.
# A cell is swapped only where the worst setup slack at its pins stays at least setup_room ps; a slower cell only
# adds hold margin. The clock network stays as built. Cells are counted as in the final report (fillers, taps and
# decaps left out). Returns a dict of instance -> new master. Used by the top's trim stage (flow/aeq/trim.tcl): in run
# top-r19 the trim's setup swaps left 29.7% of the top's cells SLVT, over the 28% that the requirements allow.

proc slvt_counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Worst setup slack at the signal pins of an instance, in ps; empty for a cell that drives a clock net.
proc slvt_setup_room {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      if {[$iterm isOutputSignal]} {
        return ""
      }
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slvt_cap_swaps {block max_pct setup_room} {
  lassign [slvt_counts $block] cells slvt
  set limit [expr {int(floor($max_pct * $cells / 100.0))}]
  set swaps [dict create]
  puts [format "slvt_cap_swaps: %d of %d cells SLVT (%.1f%%), at most %d allowed" $slvt $cells \
    [expr {100.0 * $slvt / $cells}] $limit]
  if {$slvt <= $limit} {
    return $swaps
  }

  # Candidates by their room at the start
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name]} continue
    set lvt [string range $name 0 end-3]_L
    if {[[ord::get_db] findMaster $lvt] eq "NULL"} continue
    set room [slvt_setup_room $inst]
    if {$room eq "" || $room < $setup_room} continue
    lappend candidates [list $room $inst $lvt]
  }
  puts "slvt_cap_swaps: [llength $candidates] SLVT cells with at least $setup_room ps of setup slack"

  # Each room is read again before its swap, since earlier swaps slow the paths they share.
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$slvt <= $limit} break
    lassign $candidate start inst lvt
    set room [slvt_setup_room $inst]
    if {$room eq "" || $room < $setup_room} continue
    $inst swapMaster [[ord::get_db] findMaster $lvt]
    dict set swaps [$inst getName] $lvt
    incr slvt -1
  }
  puts [format "slvt_cap_swaps: %d swaps to LVT, %d of %d cells SLVT (%.1f%%)" [dict size $swaps] $slvt $cells \
    [expr {100.0 * $slvt / $cells}]]
  if {$slvt > $limit} {
    puts "slvt_cap_swaps: the share is still over $max_pct%"
  }
  return $swaps
}
