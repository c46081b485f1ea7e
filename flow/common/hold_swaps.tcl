# HOLD BY VT SWAPS
# On a routed database, the data paths of endpoints that miss hold by less than a margin get cells one Vt slower
# (SLVT to LVT, LVT to RVT). The Vt flavours of a cell share its layout and pins, so no wire changes and nothing is
# routed again. A cell is swapped only where the worst setup slack through its output stays at least setup_room ps,
# one cell a path in each pass, the one with the most setup slack. Returns a dict of instance -> new master.
# Used by the top's trim stage (flow/aeq/trim.tcl): in run top-r12 the second route left 5 hold endpoints in the Y
# tap update at -6.9 ps at FF, and the trim's setup swaps, which only make cells faster, could not mend them.

proc hold_slower_master {name} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $name]} {
      set slower [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $slower] ne "NULL"} {
        return $slower
      }
      return ""
    }
  }
  return ""
}

# Pin and path slacks are in the Liberty time unit (ps).
proc hold_pin_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

# Output pins of the data paths of the hold endpoints within margin ps, from report_checks (the path objects of
# find_timing_paths crashed this OpenSTA when their points were read). Returns a list of paths, each a list of
# {instance pin} pairs in path order, clock network left out.
proc hold_paths {margin report_file} {
  report_checks -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1 -format full \
    > $report_file
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  set paths {}
  set current {}
  set in_data 0
  foreach line [split $text \n] {
    if {[string match Startpoint:* $line]} {
      if {[llength $current]} {
        lappend paths $current
      }
      set current {}
      set in_data 0
    } elseif {[string match "*clock network delay*" $line]} {
      set in_data 1
    } elseif {[string match "*data arrival time*" $line]} {
      set in_data 0
    } elseif {$in_data && [regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst pin cell]} {
      lappend current [list $inst $pin]
    }
  }
  if {[llength $current]} {
    lappend paths $current
  }
  return $paths
}

proc hold_vt_swaps {block margin setup_room report_file {passes 6}} {
  set swaps [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set paths [hold_paths $margin $report_file]
    if {![llength $paths]} {
      break
    }
    set made 0
    foreach path $paths {
      set best ""
      set best_room -1e9
      foreach item $path {
        lassign $item inst_name pin_name
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
          error "hold_vt_swaps: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [dict exists $swaps [$inst getName]]} continue
        # The clock network stays as built.
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set slower [hold_slower_master [[$inst getMaster] getName]]
        if {$slower eq ""} continue
        set room [hold_pin_setup_slack [get_pins "[$inst getName]/$pin_name"]]
        if {$room > $best_room} {
          set best $inst
          set best_room $room
          set best_master $slower
        }
      }
      if {$best ne "" && $best_room >= $setup_room} {
        $best swapMaster [[ord::get_db] findMaster $best_master]
        dict set swaps [$best getName] $best_master
        incr made
      }
    }
    puts "hold_vt_swaps: pass $pass, [llength $paths] endpoints within $margin ps of hold, $made swaps"
    if {!$made} {
      break
    }
  }
  return $swaps
}
