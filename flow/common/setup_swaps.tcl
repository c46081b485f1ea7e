# SETUP BY VT SWAPS AFTER THE SKEW PLAN
# On a routed database whose delay chains are shifted: cells on the data paths of the setup endpoints that miss by
# more than a target go one Vt faster (RVT to LVT, LVT to SLVT). The Vt flavours of a cell share its layout and pins,
# so no wire changes. A cell is swapped only where the worst hold slack through its output, over every loaded
# corner, is at least hold_room ps; the launching register counts as a data path cell, the clock network does not.
# Each pass takes every missing endpoint, worst first, and swaps the one cell of its path with the longest stage
# delay that may go faster; then hold is read at every corner, and the swaps on the data paths of endpoints that
# went below hold_floor ps are undone. SLVT swaps stop at slvt_max percent of the cells (slvt_counts, in
# flow/common/slvt_swaps.tcl). Needs hold_paths (flow/common/hold_swaps.tcl). Returns a dict of instance -> master.
# In run top-r19s the skew stage had made new paths critical that the trim had left slow: hold buffers (HB4xp67 at
# RVT, about 100 ps at SS; one of them with 58 ps of hold slack at FF) lay on 44 of the 185 missing endpoints' paths.

proc setup_faster_master {name} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$from $name]} {
      set faster [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $faster] ne "NULL"} {
        return $faster
      }
      return ""
    }
  }
  return ""
}

# Data paths of the setup endpoints below target ps at the slow corner, from report_checks -format full, each a
# list of {instance pin delay} in path order, clock network left out.
proc setup_paths {target count report_file} {
  report_checks -path_delay max -slack_max $target -group_path_count $count -endpoint_path_count 1 -format full \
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
    } elseif {$in_data && [regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> delay inst pin \
                cell]} {
      lappend current [list $inst $pin $delay]
    }
  }
  if {[llength $current]} {
    lappend paths $current
  }
  return $paths
}

proc setup_vt_swaps {block target hold_room hold_floor slvt_max report_file {passes 6} {count 1000}} {
  set db [ord::get_db]
  set swaps [dict create]
  # Masters before the stage, for undoing
  set first [dict create]
  lassign [slvt_counts $block] cells slvt
  set slvt_limit [expr {int(floor($slvt_max * $cells / 100.0))}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set paths [setup_paths $target $count $report_file]
    if {![llength $paths]} {
      break
    }
    set made {}
    foreach path $paths {
      set best ""
      set best_delay -1e9
      foreach item $path {
        lassign $item inst_name pin_name delay
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
          error "setup_vt_swaps: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        if {[lsearch -exact $made [$inst getName]] >= 0} continue
        set faster [setup_faster_master [[$inst getMaster] getName]]
        if {$faster eq ""} continue
        if {[string match *_SL $faster] && $slvt >= $slvt_limit} continue
        set room [get_property [get_pins "[$inst getName]/$pin_name"] slack_min]
        if {![string is double -strict $room] || $room < $hold_room} continue
        if {$delay > $best_delay} {
          set best $inst
          set best_delay $delay
          set best_master $faster
        }
      }
      if {$best ne ""} {
        if {![dict exists $first [$best getName]]} {
          dict set first [$best getName] [[$best getMaster] getName]
        }
        $best swapMaster [$db findMaster $best_master]
        dict set swaps [$best getName] $best_master
        lappend made [$best getName]
        if {[string match *_SL $best_master]} {
          incr slvt
        }
      }
    }
    # Undo the swaps on the data paths of endpoints that went below the hold floor, until none is left.
    set undone 0
    for {set round 1} {$round <= 10} {incr round} {
      set hold_misses [hold_paths $hold_floor $report_file.hold]
      if {![llength $hold_misses]} break
      set undo_round 0
      foreach hold_path $hold_misses {
        foreach item $hold_path {
          set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $item 0]]]
          if {$inst eq "NULL"} {
            error "setup_vt_swaps: no instance [lindex $item 0]"
          }
          set name [$inst getName]
          if {[lsearch -exact $made $name] < 0} continue
          set old [dict get $first $name]
          set new [[$inst getMaster] getName]
          $inst swapMaster [$db findMaster [setup_slower_than $new]]
          if {[string match *_SL $new]} {
            incr slvt -1
          }
          if {[[$inst getMaster] getName] eq $old} {
            dict unset swaps $name
          } else {
            dict set swaps $name [[$inst getMaster] getName]
          }
          set made [lsearch -all -inline -not -exact $made $name]
          incr undone
          incr undo_round
        }
      }
      if {!$undo_round} {
        puts "setup_vt_swaps: [llength $hold_misses] hold endpoints below $hold_floor ps that no swap of this pass reaches"
        break
      }
    }
    lassign [skew_worst_path max $report_file] setup start end
    puts [format "setup_vt_swaps: pass %d, %d endpoints below %.1f ps, %d swaps, %d undone for hold, setup WNS %.1f ps (%s), %d SLVT cells" \
      $pass [llength $paths] $target [llength $made] $undone $setup $end $slvt]
    if {[llength $made] == 0} {
      break
    }
  }
  return $swaps
}

# One Vt slower than a master's name (the step that setup_faster_master took).
proc setup_slower_than {name} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  error "setup_vt_swaps: no slower flavour of $name"
}
