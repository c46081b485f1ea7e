# PORT REGISTER CLOCK BALANCE
# Sourced by post_repair.tcl on the first route's extracted parasitics, before repair. Sign-off holds every register
# on a port path within 5% of the period (45.45 ps) of the mean clock arrival of all the clock's registers, at every
# corner. The tree (cts.tcl) balances its groups on placement estimates, and the routed west rib of clk is slower
# than estimated, mostly in wire: in run top-r12 the sample input registers (u_port_in) stood up to 48.1 ps after
# the mean at FF and 34.5 ps at SS. Wire delay scales less from SS to FF than cell delay does, so a group that is
# late by its wires is later at FF than at SS, and a stage taken out of its delay chain pulls it in at both.
#
# Each cluster of port registers has a leaf buffer clk_leaf_buffer_N fed through its delay chain
# clk_delay_buffer_N_0 .. _k (cts.tcl). For each, the register arrivals are measured at every corner against the mean
# of all the top's clk registers, and the chain gets the length nearest its present one whose registers all lie
# within TOP_PORT_SKEW_BOUND ps of that mean at every corner, or else the length with the least worst deviation.
# The stage delay at each corner is measured on the chains as built. The nets whose pins change lose their wires
# at the end of post_repair.tcl, so that the next stage routes them.

proc pcb_clock_arrival {pin corner} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \^\S* (\S+) \S+ \(clock prop\)} [$path tag] -> scene name] && $scene eq $corner && \
        $name eq "clk"} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {0.5e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times])}]
}

proc pcb_arrival {pin corner} {
  set arrival [pcb_clock_arrival $pin $corner]
  if {$arrival eq ""} {
    error "port_clock_balance: [get_full_name $pin]: no propagated arrival of clk at $corner"
  }
  return $arrival
}

# Register clock pins below a clock buffer, through buffers and inverters.
proc pcb_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[[$load getMTerm] getSigType] eq "CLOCK" || [$master isBlock]} {
          lappend sinks $load
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $sinks
}

proc pcb_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pcb_measure {groups corners} {
  set result [dict create]
  dict for {index group} $groups {
    foreach corner $corners {
      dict set result $index $corner [lmap pin [dict get $group pins] {pcb_arrival $pin $corner}]
    }
  }
  return $result
}

# Mean clk arrival over every register of the top, as sign-off takes it for the port skew
proc pcb_mean_all {corners} {
  set means [dict create]
  set count 0
  foreach corner $corners {
    set total 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
      set arrival [pcb_clock_arrival $pin $corner]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    if {!$count} {
      error "port_clock_balance: no register clocked by clk"
    }
    dict set means $corner [expr {$total / $count}]
  }
  return [list $count $means]
}

proc pcb_set_chain {index count} {
  global pcb_groups block pcb_master pcb_changed_nets
  set group [dict get $pcb_groups $index]
  set leaf [dict get $group leaf]
  set chain [dict get $group chain]
  while {[llength $chain] > $count} {
    set last [lindex $chain end]
    set in_net [[$last findITerm A] getNet]
    set out_net [[$last findITerm Y] getNet]
    lappend pcb_changed_nets [$in_net getName] [$out_net getName]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $last} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $out_net
    set chain [lrange $chain 0 end-1]
  }
  set serial [dict get $group serial]
  while {[llength $chain] < $count} {
    set input [$leaf findITerm A]
    set in_net [$input getNet]
    if {![string match clk_delay_*_b* [$in_net getName]]} {
      lappend pcb_changed_nets [$in_net getName]
    }
    set name clk_delay_buffer_${index}_b$serial
    set net [odb::dbNet_create $block clk_delay_${index}_b$serial]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block $pcb_master $name]
    [$inst findITerm A] connect $in_net
    $input disconnect
    $input connect $net
    [$inst findITerm Y] connect $net
    $inst setLocation [[$leaf getBBox] xMin] [[$leaf getBBox] yMin]
    $inst setPlacementStatus PLACED
    lappend chain $inst
    incr serial
  }
  dict set pcb_groups $index chain $chain
  dict set pcb_groups $index serial $serial
}

set pcb_bound [expr {[info exists env(TOP_PORT_SKEW_BOUND)] ? $env(TOP_PORT_SKEW_BOUND) : 30.0}]
set pcb_corners $env(ASAP7_CORNERS)

# GROUPS
set pcb_groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clk_leaf_buffer_(\d+)$} [$inst getName] -> index]} continue
  set sinks [pcb_sinks $inst]
  if {![llength $sinks]} continue
  set port 1
  foreach sink $sinks {
    if {![string match u_port_* [[$sink getInst] getName]]} {
      set port 0
      break
    }
  }
  if {!$port} continue
  set chain {}
  foreach stage_inst [$block getInsts] {
    if {[regexp "^clk_delay_buffer_${index}_(\\d+)\$" [$stage_inst getName] -> stage]} {
      lappend chain [list $stage $stage_inst]
    }
  }
  set chain [lmap item [lsort -integer -index 0 $chain] {lindex $item 1}]
  dict set pcb_groups $index [dict create leaf $inst chain $chain serial 0 pins [lmap sink $sinks {pcb_pin $sink}]]
}
if {![dict size $pcb_groups]} {
  error "port_clock_balance: no port register cluster found under a clk_leaf_buffer"
}
set pcb_master ""
dict for {index group} $pcb_groups {
  if {[llength [dict get $group chain]]} {
    set pcb_master [[lindex [dict get $group chain] 0] getMaster]
    break
  }
}
if {$pcb_master eq ""} {
  set pcb_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
}

# MEASURE
sta::worst_slack_cmd max
lassign [pcb_mean_all $pcb_corners] pcb_register_count pcb_means
set pcb_arrivals [pcb_measure $pcb_groups $pcb_corners]
foreach corner $pcb_corners {
  set delay 0.0
  set stages 0
  dict for {index group} $pcb_groups {
    set chain [dict get $group chain]
    if {[llength $chain]} {
      set first [pcb_pin [[lindex $chain 0] findITerm A]]
      set last [pcb_pin [[lindex $chain end] findITerm Y]]
      set delay [expr {$delay + [pcb_arrival $last $corner] - [pcb_arrival $first $corner]}]
      incr stages [llength $chain]
    }
  }
  if {!$stages} {
    error "port_clock_balance: no delay chain on any port register cluster"
  }
  set pcb_stage($corner) [expr {$delay / $stages}]
  puts [format "port_clock_balance: mean of %d clk registers at %s %.1f ps, a chain stage %.1f ps" \
    $pcb_register_count $corner [dict get $pcb_means $corner] $pcb_stage($corner)]
}

# Worst deviation from the mean over a group's registers and the corners, with the chain changed by delta stages
proc pcb_worst {index delta} {
  global pcb_arrivals pcb_means pcb_corners pcb_stage
  set worst 0.0
  foreach corner $pcb_corners {
    set mean [dict get $pcb_means $corner]
    foreach arrival [dict get $pcb_arrivals $index $corner] {
      set worst [expr {max($worst, abs($arrival + $delta * $pcb_stage($corner) - $mean))}]
    }
  }
  return $worst
}

# CHAIN LENGTHS
set pcb_changed 0
set pcb_changed_nets {}
set pcb_table {}
dict for {index group} $pcb_groups {
  set stages [llength [dict get $group chain]]
  set best_delta 0
  set best_worst [pcb_worst $index 0]
  set chosen ""
  foreach delta {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    if {$stages + $delta < 0} continue
    set worst [pcb_worst $index $delta]
    if {$worst <= $pcb_bound} {
      set chosen $delta
      break
    }
    if {$worst < $best_worst} {
      set best_delta $delta
      set best_worst $worst
    }
  }
  if {$chosen eq ""} {
    set chosen $best_delta
  }
  lappend pcb_table [format "  clk_leaf_buffer_%-4s %3d registers  stages %2d -> %2d  worst %5.1f -> %5.1f ps" $index \
    [llength [dict get $group pins]] $stages [expr {$stages + $chosen}] [pcb_worst $index 0] [pcb_worst $index $chosen]]
  if {$chosen != 0} {
    pcb_set_chain $index [expr {$stages + $chosen}]
    incr pcb_changed
  }
}
puts "port_clock_balance: [dict size $pcb_groups] port register clusters, $pcb_changed chains changed (bound $pcb_bound ps)"
puts [join $pcb_table \n]

# PARASITICS AGAIN
# The nets whose pins changed still carry the first route's RC, which the estimator cannot mix with its own
# (EST-0104 in repair_design). Every net is estimated from placement again and the SPEF is read once more without
# them, so that they keep placement estimates.
if {$pcb_changed} {
  set pcb_changed_nets [lsort -unique $pcb_changed_nets]
  set pcb_list [open $env(TOP_BUILD)/port_clock_balance_nets.txt w]
  puts $pcb_list [join $pcb_changed_nets \n]
  close $pcb_list
  set pcb_spef $env(TOP_BUILD)/port_clock_balance_kept.spef
  puts [exec python3 $env(AEQ_ROOT)/flow/common/spef_drop_nets.py $spef $pcb_spef \
    $env(TOP_BUILD)/port_clock_balance_nets.txt]
  set spef $pcb_spef
  estimate_parasitics -placement
  foreach corner $env(ASAP7_CORNERS) {
    read_spef -corner $corner $spef
  }
  sta::worst_slack_cmd max
  lassign [pcb_mean_all $pcb_corners] pcb_register_count pcb_means
  set pcb_arrivals [pcb_measure $pcb_groups $pcb_corners]
  set worst 0.0
  dict for {index group} $pcb_groups {
    set worst [expr {max($worst, [pcb_worst $index 0])}]
  }
  puts [format "port_clock_balance: %d nets on placement estimates, worst port register deviation after the change %.1f ps" \
    [llength $pcb_changed_nets] $worst]
}
