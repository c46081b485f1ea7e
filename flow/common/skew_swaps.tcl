# USEFUL SKEW BY VT SWAPS ON THE DELAY CHAINS
# On a routed database. The clock tree (flow/aeq/cts.tcl) feeds each register cluster and clock gate through a
# chain of delay buffers clk_delay_buffer_N_k. A stage one Vt slower delays that group's clock, one Vt faster
# advances it, and neither changes a pin or a wire. For the five worst setup endpoints, the stage swaps that delay
# their capture clocks or advance their launch clocks are tried one at a time (one a chain), and the best is kept
# when the worst setup slack over the whole design improves by at least 0.5 ps, or holds within 0.1 ps while the
# total negative slack improves by 1 ps, and the worst hold slack stays at or above the smaller of its value before
# the swap and hold_floor ps. Slacks are read from report_checks (in ps). Returns a dict of instance -> master.

# The worst path on one side as {slack startpoint endpoint}, from report_checks: reading a path end's properties
# after swapMaster aborted this OpenSTA (a trial on top-r14). Start and end points are instance or port names.
proc skew_worst_path {side report_file} {
  # report_checks prints the worst path of each path group; the least slack among them is the design's.
  report_checks -path_delay $side -format full > $report_file
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  set best [list 1e9 "" ""]
  set start ""
  set end ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set end ""
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$start eq "" || $end eq ""} {
        error "skew_vt_swaps: a slack without its start and end points in $report_file"
      }
      if {$slack < [lindex $best 0]} {
        set best [list $slack $start $end]
      }
      set start ""
      set end ""
    }
  }
  if {[lindex $best 0] == 1e9 && ![string match "*No paths found*" $text]} {
    error "skew_vt_swaps: no $side path read from $report_file"
  }
  return $best
}

# Total negative setup slack in ps, summed over the violating endpoints that report_checks lists.
proc skew_tns {report_file} {
  report_checks -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1 -format end > $report_file
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  set total 0.0
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> slack]} {
      set total [expr {$total + $slack}]
    }
  }
  return $total
}

# Start and end points of the count worst violating setup paths, one an endpoint, from report_checks.
proc skew_violators {report_file count} {
  report_checks -path_delay max -slack_max 0 -group_path_count $count -endpoint_path_count 1 -format full \
    > $report_file
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  set pairs {}
  set start ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
      lappend pairs [list $start $end]
    }
  }
  return [lrange $pairs 0 [expr {$count - 1}]]
}

# The chain index whose stages clock a register, by walking its clock pin's drivers up to the first delay buffer.
proc skew_chain_of {block inst_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm ""
  foreach candidate [$inst getITerms] {
    if {[$candidate isInputSignal] && [[$candidate getMTerm] getSigType] eq "CLOCK"} {
      set iterm $candidate
      break
    }
  }
  for {set depth 0} {$iterm ne "" && $depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clk_delay_buffer_(\d+)_} [$driver getName] -> index]} {
      return $index
    }
    set iterm ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set iterm $candidate
      }
    }
  }
  return ""
}

proc skew_stages {block index} {
  set stages {}
  foreach inst [$block getInsts] {
    if {[string match clk_delay_buffer_${index}_* [$inst getName]]} {
      lappend stages $inst
    }
  }
  return $stages
}

proc skew_vt_neighbour {name direction} {
  set order {_SL _L _R}
  foreach suffix $order {
    if {[string match *_ASAP7_75t$suffix $name]} {
      set position [expr {[lsearch $order $suffix] + ($direction eq "slower" ? 1 : -1)}]
      if {$position < 0 || $position >= [llength $order]} {
        return ""
      }
      set other [string range $name 0 end-[string length $suffix]][lindex $order $position]
      return [expr {[[ord::get_db] findMaster $other] ne "NULL" ? $other : ""}]
    }
  }
  return ""
}

# Database name of an instance as the timer prints it
proc skew_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc skew_vt_swaps {block hold_floor report_file {moves 40}} {
  set swaps [dict create]
  lassign [skew_worst_path max $report_file] setup start end
  set hold [lindex [skew_worst_path min $report_file] 0]
  set tns [skew_tns $report_file]
  puts [format "skew_vt_swaps: start, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]
  for {set move 1} {$move <= $moves && $setup < 0} {incr move} {
    set candidates {}
    set tried [dict create]
    set points {}
    foreach pair [skew_violators $report_file 5] {
      lassign $pair violator_start violator_end
      lappend points $violator_end slower $violator_start faster
    }
    foreach {inst_name direction} $points {
      set index [skew_chain_of $block [skew_db_name $inst_name]]
      if {$index eq "" || [dict exists $tried $index,$direction]} continue
      dict set tried $index,$direction 1
      foreach stage [skew_stages $block $index] {
        set other [skew_vt_neighbour [[$stage getMaster] getName] $direction]
        if {$other ne ""} {
          lappend candidates [list $stage $other]
          break
        }
      }
    }
    set best ""
    set best_setup $setup
    set best_tns $tns
    foreach candidate $candidates {
      lassign $candidate stage other
      set original [[$stage getMaster] getName]
      $stage swapMaster [[ord::get_db] findMaster $other]
      set new_setup [lindex [skew_worst_path max $report_file] 0]
      set new_hold [lindex [skew_worst_path min $report_file] 0]
      set new_tns [expr {$new_setup >= $best_setup - 0.1 ? [skew_tns $report_file] : -1e9}]
      $stage swapMaster [[ord::get_db] findMaster $original]
      # Better when the worst slack rises by 0.5 ps, or when it holds within 0.1 ps and the total rises by 1 ps:
      # two endpoints on a chain pair (a clock gate group launching into another) then move in turn.
      set better [expr {$new_setup >= $best_setup + 0.5 || ($new_setup >= $best_setup - 0.1 && $new_tns >= $best_tns + 1.0)}]
      if {$better && $new_hold >= min($hold, $hold_floor)} {
        set best $candidate
        set best_setup $new_setup
        set best_tns $new_tns
      }
    }
    if {$best eq ""} {
      puts "skew_vt_swaps: move $move, no stage swap of [llength $candidates] improves the setup slack (worst at $end)"
      break
    }
    lassign $best stage other
    $stage swapMaster [[ord::get_db] findMaster $other]
    dict set swaps [$stage getName] $other
    lassign [skew_worst_path max $report_file] setup start end
    set hold [lindex [skew_worst_path min $report_file] 0]
    set tns [skew_tns $report_file]
    puts [format "skew_vt_swaps: move %d, %s to %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $move \
      [$stage getName] $other $setup $tns $hold]
  }
  return $swaps
}
