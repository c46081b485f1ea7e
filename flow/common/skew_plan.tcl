# USEFUL SKEW PLANNED OVER ALL DELAY CHAINS
# On a routed database whose clock tree (flow/aeq/cts.tcl) feeds each register cluster and clock gate through a chain
# of delay buffers clk_delay_buffer_N_k. A stage one Vt slower delays its group's clock and one Vt faster advances
# it, with no change to a pin or a wire. The one-move search of skew_swaps.tcl looks at the five worst endpoints and
# stops where a move that helps them breaks a path out of the same group; in run top-r19 it stopped at -48.8 ps on
# the tap update after five moves. This plan looks at every pair of groups at once:
#  1. Paths are read once, before any swap (setup at the slow corner within collect_setup ps, hold at both corners
#     within collect_hold ps, up to four paths an endpoint), and each is reduced to its launching and capturing
#     chain. Ports, tiles, port registers, the hclk tree and the paths under set_max_delay -datapath_only are fixed.
#  2. Each chain's shift d (ps of slow-corner clock arrival) is a variable. A path a -> b has setup slack
#     s + d_b - d_a and hold slack h - r (d_b - d_a), r being the fast corner's share of the shift. These are
#     difference constraints, so the best worst setup slack t is found by bisection with a Bellman-Ford test, with
#     hold kept at or above the smaller of its present value and hold_floor ps, and |d| within max_shift ps.
#  3. From the latest feasible solution each shift is moved towards 0 as far as the constraints allow, one chain at
#     a time, until nothing moves: chains that no critical path needs stay as they are.
#  4. Each chain's stages get the mix of SLVT, LVT and RVT whose estimated delay is nearest its new total, keeping
#     stages as they are where it can. Stage delays per Vt are measured on one chain at both corners.
# The collection bounds keep an unread path safe: a setup path over collect_setup ps keeps at least
# collect_setup - 2 max_shift, and a hold path over collect_hold ps at least collect_hold - 2 r max_shift.
# Returns a dict of instance -> master. Slacks and times are in the Liberty unit (ps).

proc skew_plan_seconds_to_ps {value} {
  return [expr {$value * 1e12}]
}

# Instance name (as the database holds it) of a path's start or end pin; empty for a port.
proc skew_plan_inst_of {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return ""
  }
  return [string range $pin_name 0 [expr {$slash - 1}]]
}

# Chain node of an instance: the chain index, or 0 for whatever is fixed. Cached in the array skew_plan_node.
proc skew_plan_node {block inst_name} {
  global skew_plan_node skew_plan_fixed
  if {$inst_name eq ""} {
    return 0
  }
  if {[info exists skew_plan_node($inst_name)]} {
    return $skew_plan_node($inst_name)
  }
  set node 0
  set inst [$block findInst [skew_db_name $inst_name]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    set index [skew_chain_of $block [skew_db_name $inst_name]]
    if {$index ne ""} {
      # Port registers keep their clock: sign-off judges their skew against the port budgets.
      if {[string match u_port_* $inst_name]} {
        set skew_plan_fixed($index) 1
      }
      set node "c$index"
      # A flop of the chain, whose clock pin measures the chain's shift with the leaf buffers' share in it.
      if {![info exists ::skew_plan_sink($node)] && [regexp {^S?DFF|^SDFH} [[$inst getMaster] getName]]} {
        set ::skew_plan_sink($node) $inst_name/CLK
      }
    }
  }
  set skew_plan_node($inst_name) $node
  return $node
}

# Reads paths into the array named by table_name: table(a,b) = worst slack of a path from node a to node b.
proc skew_plan_collect {block side corner slack_max per_endpoint table_name} {
  upvar $table_name table
  set count 0
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
    -endpoint_path_count $per_endpoint -unique_paths_to_endpoint -slack_max $slack_max]
  foreach path_end $ends {
    if {[$path_end is_path_delay]} continue
    set path [$path_end path]
    set start [get_full_name [[$path start_path] pin]]
    set end [get_full_name [$path_end pin]]
    set a [skew_plan_node $block [skew_plan_inst_of $start]]
    set b [skew_plan_node $block [skew_plan_inst_of $end]]
    if {$a eq $b} continue
    set slack [skew_plan_seconds_to_ps [$path_end slack]]
    # A scan path into a flop's SI has no cell to slow for hold: its hold floor is hard.
    if {$side eq "min" && [string match */SI $end]} {
      set a "si:$a"
    }
    if {![info exists table($a,$b)] || $slack < $table($a,$b)} {
      set table($a,$b) $slack
      set ::skew_plan_example($side,$corner,[string map {si: ""} $a],$b) "$start -> $end"
    }
    incr count
  }
  puts [format "skew_plan: %d %s paths at %s within %.0f ps, %d of them between chains, %d pairs of chains" \
    [llength $ends] $side $corner $slack_max $count [array size table]]
}

# Propagated clock arrival (rising) at a pin at one corner, in ps: the mean of its early and late arrivals.
proc skew_plan_arrival {pin_name corner} {
  set times {}
  set pin [get_pins $pin_name]
  # The property brings the pin's arrivals up to date after a cell swap; the path iterator alone does not.
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \^\S* \S+ \S+ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "skew_plan: $pin_name has no propagated clock arrival at $corner"
  }
  return [expr {0.5e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times])}]
}

# Mean stage delay of a chain at each corner, from the arrivals at its first input and last output.
proc skew_plan_chain_delay {stages corners} {
  set first [[lindex $stages 0] getName]/A
  set last [[lindex $stages end] getName]/Y
  set count [llength $stages]
  return [lmap corner $corners {
    expr {([skew_plan_arrival $last $corner] - [skew_plan_arrival $first $corner]) / $count}
  }]
}

proc skew_plan_vt {master_name} {
  foreach suffix {SL L R} {
    if {[string match *_ASAP7_75t_$suffix $master_name]} {
      return $suffix
    }
  }
  return ""
}

proc skew_plan_master {master_name vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name _ASAP7_75t_$vt other
  return $other
}

# Stage delays of each Vt at each corner (a list in corner order): every stage of one chain is set to each Vt in
# turn and measured. The chain is then set back.
proc skew_plan_calibrate {stages corners} {
  set db [ord::get_db]
  set originals [lmap stage $stages {[$stage getMaster] getName}]
  set delays [dict create]
  foreach vt {SL L R} {
    foreach stage $stages original $originals {
      $stage swapMaster [$db findMaster [skew_plan_master $original $vt]]
    }
    dict set delays $vt [skew_plan_chain_delay $stages $corners]
  }
  foreach stage $stages original $originals {
    $stage swapMaster [$db findMaster $original]
  }
  dict for {vt times} $delays {
    puts "skew_plan: a $vt stage takes [join [lmap corner $corners time $times {format "%.2f ps at %s" $time $corner}] {, }]"
  }
  return $delays
}

# Bellman-Ford from node 0 over edges {from to weight}: the shortest distances, or an empty list on a negative cycle.
proc skew_plan_distances {nodes edges} {
  foreach node $nodes {
    set distance($node) 1e18
  }
  set distance(0) 0.0
  set count [llength $nodes]
  for {set pass 0} {$pass < $count} {incr pass} {
    set changed 0
    foreach edge $edges {
      lassign $edge from to weight
      if {$distance($from) + $weight < $distance($to) - 1e-9} {
        set distance($to) [expr {$distance($from) + $weight}]
        set changed 1
      }
    }
    if {!$changed} {
      return [array get distance]
    }
  }
  return {}
}

# Difference constraints for a worst setup slack of t: each is {x y w}, meaning d_x - d_y <= w.
proc skew_plan_constraints {t} {
  global skew_plan_setup skew_plan_hold skew_plan_bounds
  set constraints {}
  foreach {pair slack} [array get skew_plan_setup] {
    lassign [split $pair ,] a b
    # s + d_b - d_a >= t
    lappend constraints [list $a $b [expr {$slack - $t}]]
  }
  foreach {pair limit} [array get skew_plan_hold] {
    lassign [split $pair ,] a b
    # d_b - d_a <= limit
    lappend constraints [list $b $a $limit]
  }
  foreach {node bounds} [array get skew_plan_bounds] {
    lassign $bounds low high
    lappend constraints [list $node 0 $high] [list 0 $node [expr {-$low}]]
  }
  return $constraints
}

# The latest shifts that meet every constraint at setup slack t, or an empty list.
proc skew_plan_solve {nodes t} {
  # d_x - d_y <= w is an edge y -> x of weight w.
  set edges [lmap constraint [skew_plan_constraints $t] {
    lassign $constraint x y w
    list $y $x $w
  }]
  return [skew_plan_distances $nodes $edges]
}

# Moves each shift towards 0 as far as the constraints at t allow with the others held, until nothing moves.
proc skew_plan_relax {nodes shifts t} {
  array set d $shifts
  foreach node $nodes {
    set uppers($node) {}
    set lowers($node) {}
  }
  foreach constraint [skew_plan_constraints $t] {
    lassign $constraint x y w
    if {$x eq $y} continue
    # d_x <= d_y + w, and d_y >= d_x - w
    lappend uppers($x) $y $w
    lappend lowers($y) $x $w
  }
  for {set pass 0} {$pass < 200} {incr pass} {
    set moved 0
    foreach node $nodes {
      if {$node eq 0} continue
      set low -1e18
      set high 1e18
      foreach {y w} $uppers($node) {
        set high [expr {min($high, $d($y) + $w)}]
      }
      foreach {x w} $lowers($node) {
        set low [expr {max($low, $d($x) - $w)}]
      }
      set wanted [expr {max($low, min($high, 0.0))}]
      if {abs($wanted - $d($node)) > 1e-6 && $low <= $high + 1e-6} {
        set d($node) $wanted
        set moved 1
      }
    }
    if {!$moved} break
  }
  return [array get d]
}

# The stage masters of a chain whose estimated slow-corner delay is nearest the present one plus shift, changing
# as few stages as it can. Returns a list of masters in stage order.
proc skew_plan_realize {stages shift delays} {
  set vts [lmap stage $stages {skew_plan_vt [[$stage getMaster] getName]}]
  set present 0.0
  foreach vt $vts {
    set present [expr {$present + [lindex [dict get $delays $vt] 0]}]
  }
  set wanted [expr {$present + $shift}]
  set count [llength $stages]
  set best ""
  foreach vt $vts {
    dict incr have $vt
  }
  for {set n_l 0} {$n_l <= $count} {incr n_l} {
    for {set n_r 0} {$n_l + $n_r <= $count} {incr n_r} {
      set n_sl [expr {$count - $n_l - $n_r}]
      set total [expr {$n_sl * [lindex [dict get $delays SL] 0] + $n_l * [lindex [dict get $delays L] 0] \
        + $n_r * [lindex [dict get $delays R] 0]}]
      set error [expr {abs($total - $wanted)}]
      set changes 0
      foreach {vt n} [list SL $n_sl L $n_l R $n_r] {
        set had [expr {[dict exists $have $vt] ? [dict get $have $vt] : 0}]
        set changes [expr {$changes + max(0, $n - $had)}]
      }
      # Nearest within 0.5 ps, then fewest changes.
      if {$best eq "" || $error < [lindex $best 0] - 0.5 || \
          ($error < [lindex $best 0] + 0.5 && $changes < [lindex $best 1])} {
        set best [list $error $changes $n_sl $n_l $n_r]
      }
    }
  }
  lassign $best error changes n_sl n_l n_r
  # Keep each stage's Vt while its count lasts, then give the rest what is left.
  set left [dict create SL $n_sl L $n_l R $n_r]
  set result {}
  foreach vt $vts {
    if {[dict get $left $vt] > 0} {
      dict incr left $vt -1
      lappend result $vt
    } else {
      lappend result ""
    }
  }
  set filled {}
  foreach vt $result {
    if {$vt eq ""} {
      foreach other {SL L R} {
        if {[dict get $left $other] > 0} {
          dict incr left $other -1
          set vt $other
          break
        }
      }
    }
    lappend filled $vt
  }
  return [lmap stage $stages vt $filled {skew_plan_master [[$stage getMaster] getName] $vt}]
}

# The constraints of a negative cycle at setup slack t, as text lines: what stops the worst slack rising further.
proc skew_plan_binding {nodes t} {
  set constraints [skew_plan_constraints $t]
  foreach node $nodes {
    set distance($node) 0.0
    set previous($node) ""
  }
  set last ""
  for {set pass 0} {$pass <= [llength $nodes]} {incr pass} {
    set last ""
    foreach constraint $constraints {
      lassign $constraint x y w
      # edge y -> x
      if {$distance($y) + $w < $distance($x) - 1e-9} {
        set distance($x) [expr {$distance($y) + $w}]
        set previous($x) $constraint
        set last $x
      }
    }
    if {$last eq ""} {
      return {}
    }
  }
  for {set step 0} {$step < [llength $nodes]} {incr step} {
    set last [lindex $previous($last) 1]
  }
  set lines {}
  set node $last
  for {set step 0} {$step <= [llength $nodes]} {incr step} {
    set constraint $previous($node)
    lassign $constraint x y w
    set what bound
    foreach key [array names ::skew_plan_example "*,$x,$y"] {
      set what "$key: $::skew_plan_example($key)"
    }
    foreach key [array names ::skew_plan_example "*,$y,$x"] {
      set what "$key: $::skew_plan_example($key)"
    }
    lappend lines [format "d_%s - d_%s <= %.1f (%s)" $x $y $w $what]
    set node $y
    if {$node eq $last} break
  }
  return $lines
}

proc skew_plan {block args} {
  global skew_plan_setup skew_plan_hold skew_plan_bounds skew_plan_fixed
  array set options {-collect_setup 150 -collect_hold 100 -max_shift 60 -hold_floor 2.0 -hold_floor_soft 2.0 -derate 0.05 -rounds 4 -per_endpoint 16 -slow SS -hold_corners {SS FF}}
  array set options $args
  array unset skew_plan_setup
  array unset skew_plan_hold
  array unset skew_plan_bounds
  array unset skew_plan_fixed
  array unset ::skew_plan_sink
  array unset ::skew_plan_node

  # PATHS
  skew_plan_collect $block max $options(-slow) $options(-collect_setup) $options(-per_endpoint) setup
  foreach corner $options(-hold_corners) {
    skew_plan_collect $block min $corner $options(-collect_hold) $options(-per_endpoint) hold_$corner
  }

  # CHAINS
  set chains [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clk_delay_buffer_(\d+)_(\d+)$} [$inst getName] -> index stage]} {
      dict set chains c$index $stage $inst
    }
  }
  set nodes [list 0]
  set movable {}
  dict for {node stage_dict} $chains {
    set stages [lmap stage [lsort -integer [dict keys $stage_dict]] {dict get $stage_dict $stage}]
    dict set chains $node $stages
    lappend nodes $node
  }
  # Tiles are fixed: their clock pins' chains set the latency the tile views were balanced to.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set index [skew_chain_of $block [$inst getName]]
          if {$index ne ""} {
            set skew_plan_fixed($index) 1
          }
        }
      }
    }
  }
  set calibration_chain ""
  dict for {node stages} $chains {
    if {[info exists skew_plan_fixed([string range $node 1 end])]} continue
    if {$calibration_chain eq "" || [llength $stages] > [llength [dict get $chains $calibration_chain]]} {
      set calibration_chain $node
    }
  }
  set corners [lsort -unique [concat $options(-slow) $options(-hold_corners)]]
  set slow_index [lsearch $corners $options(-slow)]
  set measured [skew_plan_calibrate [dict get $chains $calibration_chain] $corners]
  # delays: Vt -> {slow-corner stage delay}; ratio(corner): the share of a slow-corner shift seen at that corner.
  set delays [dict map {vt times} $measured {list [lindex $times $slow_index]}]
  set sl_slow [lindex [dict get $measured SL] $slow_index]
  set index 0
  foreach corner $corners {
    set ratio($corner) 0.0
    foreach vt {L R} {
      set slow [lindex [dict get $measured $vt] $slow_index]
      set here [lindex [dict get $measured $vt] $index]
      set ratio($corner) [expr {max($ratio($corner), \
        ($here - [lindex [dict get $measured SL] $index]) / ($slow - $sl_slow))}]
    }
    puts [format "skew_plan: %s sees %.3f of a shift at %s" $corner $ratio($corner) $options(-slow)]
    incr index
  }

  dict for {node stages} $chains {
    if {[info exists skew_plan_fixed([string range $node 1 end])]} {
      set skew_plan_bounds($node) {0.0 0.0}
      continue
    }
    set present 0.0
    set fastest 0.0
    set slowest 0.0
    foreach stage $stages {
      set vt [skew_plan_vt [[$stage getMaster] getName]]
      set present [expr {$present + [lindex [dict get $delays $vt] 0]}]
      set fastest [expr {$fastest + $sl_slow}]
      set slowest [expr {$slowest + [lindex [dict get $delays R] 0]}]
    }
    set skew_plan_bounds($node) [list [expr {max(-$options(-max_shift), $fastest - $present)}] \
      [expr {min($options(-max_shift), $slowest - $present)}]]
    lappend movable $node
  }
  puts "skew_plan: [llength $movable] chains may move, [array size skew_plan_fixed] are fixed"

  # CONSTRAINT TABLES
  # Nodes that are not chains of this tree (a fixed chain, or none) are node 0. Each path is kept as
  # {a b slack} for setup and {a b slack floor share} for hold.
  set skew_plan_bounds(0) {0.0 0.0}
  set setup_paths {}
  set hold_paths {}
  foreach name [concat setup [lmap corner $options(-hold_corners) {string cat hold_ $corner}]] {
    foreach {pair slack} [array get $name] {
      lassign [split $pair ,] a b
      set hard [regsub {^si:} $a {} a]
      if {![info exists skew_plan_bounds($a)] || $skew_plan_bounds($a) eq {0.0 0.0}} {set a 0}
      if {![info exists skew_plan_bounds($b)] || $skew_plan_bounds($b) eq {0.0 0.0}} {set b 0}
      if {$a eq $b} continue
      if {$name eq "setup"} {
        lappend setup_paths [list $a $b $slack]
      } else {
        # A hold path with cells may be planned down to the soft floor, for the hold swaps to mend; a scan path
        # keeps the hard floor.
        set floor [expr {min($hard ? $options(-hold_floor) : $options(-hold_floor_soft), $slack)}]
        lappend hold_paths [list $a $b $slack $floor $ratio([string range $name 5 end])]
      }
    }
  }
  foreach node [array names skew_plan_bounds] {
    if {$skew_plan_bounds($node) eq {0.0 0.0}} {
      unset skew_plan_bounds($node)
    }
  }
  set nodes [concat 0 [array names skew_plan_bounds]]
  set present 1e9
  foreach path $setup_paths {
    set present [expr {min($present, [lindex $path 2])}]
  }
  puts [format "skew_plan: %d setup and %d hold paths between chains, worst setup slack among them %.1f ps" \
    [llength $setup_paths] [llength $hold_paths] $present]

  # BEST WORST SLACK
  # The OCV derate makes a path gain (1 - k) d_b - (1 + k) d_a in setup, that is d_b - d_a less k (d_a + d_b), and
  # lose s (1 + k) d_b - s (1 - k) d_a in hold. The k (d_a + d_b) terms are taken from the last round's shifts, over
  # a few rounds, so that each round's constraints are differences.
  foreach node $nodes {
    set prior($node) 0.0
  }
  set shifts [array get prior]
  for {set round 1} {$round <= $options(-rounds)} {incr round} {
    array set prior $shifts
    array unset skew_plan_setup
    array unset skew_plan_hold
    foreach path $setup_paths {
      lassign $path a b slack
      set slack [expr {$slack - $options(-derate) * ($prior($a) + $prior($b))}]
      if {![info exists skew_plan_setup($a,$b)] || $slack < $skew_plan_setup($a,$b)} {
        set skew_plan_setup($a,$b) $slack
      }
    }
    foreach path $hold_paths {
      lassign $path a b slack floor share
      set limit [expr {($slack - $floor) / $share - $options(-derate) * ($prior($a) + $prior($b))}]
      if {![info exists skew_plan_hold($a,$b)] || $limit < $skew_plan_hold($a,$b)} {
        set skew_plan_hold($a,$b) $limit
      }
    }
    set low $present
    set high [expr {$present + 2 * $options(-max_shift)}]
    if {![llength [skew_plan_solve $nodes $low]]} {
      puts "skew_plan: round $round has no solution at [format %.1f $low] ps; the last round's shifts stand"
      break
    }
    while {$high - $low > 0.25} {
      set middle [expr {($low + $high) / 2.0}]
      if {[llength [skew_plan_solve $nodes $middle]]} {
        set low $middle
      } else {
        set high $middle
      }
    }
    # Half a ps short of the best, for the stages' coarse steps.
    set target [expr {max($present, $low - 0.5)}]
    set shifts [skew_plan_relax $nodes [skew_plan_solve $nodes $target] $target]
    puts [format "skew_plan: round %d, best worst setup slack %.1f ps, planned at %.1f ps" $round $low $target]
  }
  foreach line [skew_plan_binding $nodes $high] {
    puts "skew_plan: bound at [format %.1f $high] ps by $line"
  }

  # STAGES
  # The estimated mix is made, and the chain's arrival at the slow corner measured; while it misses the planned
  # shift by more than 2 ps, one stage more moves one Vt step, the step nearest the miss. The swaps stay made.
  set db [ord::get_db]
  set swaps [dict create]
  set step(SL,L) [expr {[lindex [dict get $delays L] 0] - [lindex [dict get $delays SL] 0]}]
  set step(L,R) [expr {[lindex [dict get $delays R] 0] - [lindex [dict get $delays L] 0]}]
  set step(L,SL) [expr {-$step(SL,L)}]
  set step(R,L) [expr {-$step(L,R)}]
  foreach {node shift} $shifts {
    if {$node eq 0 || abs($shift) < 0.5} continue
    set stages [dict get $chains $node]
    set originals [lmap stage $stages {[$stage getMaster] getName}]
    set last [expr {[info exists ::skew_plan_sink($node)] ? $::skew_plan_sink($node) : "[[lindex $stages end] getName]/Y"}]
    set base [skew_plan_arrival $last $options(-slow)]
    foreach stage $stages master [skew_plan_realize $stages $shift $delays] {
      if {[[$stage getMaster] getName] ne $master} {
        $stage swapMaster [$db findMaster $master]
      }
    }
    for {set trial 0} {$trial < 8} {incr trial} {
      set made [expr {[skew_plan_arrival $last $options(-slow)] - $base}]
      set miss [expr {$shift - $made}]
      if {abs($miss) <= 2.0} break
      set best ""
      foreach stage $stages {
        set vt [skew_plan_vt [[$stage getMaster] getName]]
        foreach next {SL L R} {
          if {![info exists step($vt,$next)] || $step($vt,$next) * $miss <= 0} continue
          set left [expr {abs($miss - $step($vt,$next))}]
          if {$best eq "" || $left < [lindex $best 0]} {
            set best [list $left $stage $next]
          }
        }
      }
      if {$best eq "" || [lindex $best 0] >= abs($miss)} break
      lassign $best left stage next
      $stage swapMaster [$db findMaster [skew_plan_master [[$stage getMaster] getName] $next]]
    }
    set made [expr {[skew_plan_arrival $last $options(-slow)] - $base}]
    set changed 0
    foreach stage $stages original $originals {
      if {[[$stage getMaster] getName] ne $original} {
        dict set swaps [$stage getName] [[$stage getMaster] getName]
        incr changed
      }
    }
    puts [format "skew_plan: chain %s planned %+.1f ps, made %+.1f ps at %s, %d of %d stages changed" $node $shift \
      $made $options(-slow) $changed [llength $stages]]
  }
  return $swaps
}
