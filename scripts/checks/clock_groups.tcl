proc setting {name {default ""}} {
  global env
  if {[info exists env(CLOCK_GROUPS_$name)] && $env(CLOCK_GROUPS_$name) ne ""} {
    return $env(CLOCK_GROUPS_$name)
  }
  if {$default eq ""} {
    error "CLOCK_GROUPS_$name is not set"
  }
  return $default
}

proc input_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

proc picoseconds {seconds} {
  return [expr {1e12 * $seconds}]
}

# Clock arrival of the rising edge at a pin, midway between early and late, in ps
proc clock_arrival {pin corner clock} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \^\S* (\S+) \S+ \(clock prop\)} [$path tag] -> scene name] && $scene eq $corner && \
        $name eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "[get_full_name $pin]: no propagated arrival of $clock at $corner"
  }
  return [picoseconds [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Mean of the min and max clock tree paths that a block's Liberty view gives its clock pin, in ps
proc block_insertion {lib_file pin_name} {
  global insertions
  if {[info exists insertions($lib_file,$pin_name)]} {
    return $insertions($lib_file,$pin_name)
  }
  set file [open [input_file $lib_file]]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin_name)" $text]
  }
  if {$start < 0} {
    error "$lib_file: no pin $pin_name"
  }
  set body [string range $text $start [expr {[string first "\n    \}" $text $start] - 1}]]
  set delays {}
  foreach side {min max} {
    set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    set pattern [string map [list SIDE $side] $pattern]
    if {![regexp $pattern $body -> delay]} {
      error "$lib_file: pin $pin_name has no ${side}_clock_tree_path"
    }
    lappend delays $delay
  }
  set insertions($lib_file,$pin_name) [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
  return $insertions($lib_file,$pin_name)
}

proc register_kind {name} {
  set module [lindex [split $name /.] 0]
  switch -glob -- $module {
    u_port_* { return "port $module" }
    u_xport_* { return transport }
    default { return top }
  }
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {![llength $cell]} {
    return 0
  }
  set cell [lindex $cell 0]
  return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

proc main {} {
  global env

  # LIBRARIES
  set corners [setting CORNERS "SS FF"]
  set clock [setting CLOCK clk]
  set limit [setting LIMIT]
  set macro_lib [setting MACRO_LIB none]
  set liberty_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner [input_file $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
      read_liberty -corner $corner [input_file $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
      read_liberty -corner $corner [input_file $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
      read_liberty -corner $corner [input_file $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
      read_liberty -corner $corner [input_file $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    read_liberty -corner $corner [input_file $liberty_dir/fakeram_256x64.lib]
    if {$macro_lib ne "none"} {
      read_liberty -corner $corner [input_file [string map [list CORNER $corner] $macro_lib]]
    }
  }
  read_db [input_file [setting DB]]
  set block [ord::get_db_block]

  # PARASITICS
  source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set rc_file [open $env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  set rc_lines [split [read $rc_file] \n]
  close $rc_file
  foreach corner [lrange $corners 1 end] {
    foreach line $rc_lines {
      if {[regexp {^set_(layer|wire)_rc } $line]} {
        {*}$line -corner $corner
      }
    }
  }
  set ::clock_tree_built 1
  read_sdc [input_file [setting SDC]]
  set spef [setting SPEF none]
  if {$spef eq "none"} {
    foreach corner $corners {
      set_wire_rc -clock -layers {M4 M5 M6 M7} -corner $corner
    }
    estimate_parasitics -placement
    set wires "estimated from the placement, clock wires at the mean RC of M4 to M7"
  } else {
    foreach corner $corners {
      read_spef -corner $corner [input_file [string map [list CORNER $corner] $spef]]
    }
    set wires "from [string map [list CORNER [join $corners ,]] $spef]"
  }
  if {![llength [get_clocks -quiet $clock]]} {
    error "no clock $clock in the SDC"
  }
  sta::worst_slack_cmd max

  # CLOCK NETWORK
  # Downstream from the clock's source ports through buffers and inverters. A clock gate (or any other cell that
  # passes the clock) starts a group of its own for the registers behind it.
  set registers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] $pin
  }
  set queue {}
  foreach port [get_property [get_clocks $clock] sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock source [get_full_name $port] is no connected port"
    }
    lappend queue [list [$bterm getNet] ""]
  }
  set members [dict create]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gate
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        dict lappend members "tile [$inst getName]" $iterm
      } elseif {[dict exists $registers $iterm]} {
        dict lappend members [expr {$gate ne "" ? "gate $gate" : [register_kind [$inst getName]]}] $iterm
      } else {
        set next_gate [expr {[is_buffer $inst] ? $gate : [$inst getName]}]
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $next_gate]
          }
        }
      }
    }
  }
  if {![dict size $members]} {
    error "$clock reaches no register"
  }

  # ARRIVALS
  set groups [lsort [dict keys $members]]
  set all_times [dict create]
  foreach name $groups {
    set iterms [dict get $members $name]
    foreach corner $corners {
      set times {}
      foreach iterm $iterms {
        if {[string match "tile *" $name]} {
          if {$macro_lib eq "none"} {
            error "[$iterm getInst] is a block, and CLOCK_GROUPS_MACRO_LIB is not set"
          }
          set pin_name [[$iterm getMTerm] getName]
          set pin [get_pins [[$iterm getInst] getName]/$pin_name]
          lappend times [expr {[clock_arrival $pin $corner $clock] + \
            [block_insertion [string map [list CORNER $corner] $macro_lib] $pin_name]}]
        } else {
          set time [clock_arrival [dict get $registers $iterm] $corner $clock]
          lappend times $time
          dict lappend all_times $corner $time
        }
      }
      dict set arrivals $name $corner $times
    }
  }

  # REPORT
  set out [open [setting OUT] w]
  set lines {}
  lappend lines "Clock $clock, wires $wires."
  lappend lines "Arrivals of the rising edge at the registers' clock pins, midway between early and late, in ps."
  lappend lines "A tile counts at its clock pin plus the mean clock tree path of its Liberty view."
  lappend lines "Offset is the group's mean less the mean of all the top's registers. Skew limit $limit ps."
  set header [format "%-48s %6s" group sinks]
  foreach corner $corners {
    append header [format " | %-2s %7s %7s %7s %6s %7s" $corner min mean max skew offset]
  }
  lappend lines $header
  set failures {}
  foreach name [concat $groups [list "all top registers"]] {
    if {$name eq "all top registers"} {
      set count [llength [dict get $all_times [lindex $corners 0]]]
    } else {
      set count [llength [dict get $members $name]]
    }
    set line [format "%-48s %6d" $name $count]
    foreach corner $corners {
      if {$name eq "all top registers"} {
        set times [dict get $all_times $corner]
      } else {
        set times [dict get $arrivals $name $corner]
      }
      set all_mean [expr {[tcl::mathop::+ {*}[dict get $all_times $corner]] / [llength [dict get $all_times $corner]]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set skew [expr {$high - $low}]
      append line [format " | %-2s %7.1f %7.1f %7.1f %6.1f %7.1f" "" $low $mean $high $skew [expr {$mean - $all_mean}]]
      if {$name ne "all top registers" && $skew > $limit} {
        lappend failures [format "%s %.1f ps at %s" $name $skew $corner]
      }
    }
    lappend lines $line
  }
  if {[llength $failures]} {
    lappend lines "FAIL clock-groups [llength $failures] group skews over $limit ps: [join $failures {, }]"
  } else {
    set corner_list [join $corners {, }]
    lappend lines "PASS clock-groups [llength $groups] groups of $clock within $limit ps of skew at $corner_list"
  }
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
  return [expr {[llength $failures] == 0}]
}

if {[catch {main} passed]} {
  puts "FAIL clock-groups $passed"
  exit 1
}
exit [expr {$passed ? 0 : 1}]
