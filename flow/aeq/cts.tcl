set stage_input $env(TOP_BUILD)/scan.odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK WIRES
# The trunks run on M6 and M7 and the builder's leaf trees on M4 and M5, so clock wires are estimated with the mean
# of those four layers in each direction (about 16 ohm/um) rather than the platform's mean of 51 ohm/um.
foreach corner $env(ASAP7_CORNERS) {
  set_wire_rc -clock -layers {M4 M5 M6 M7} -corner $corner
}
repair_clock_inverters

set db [ord::get_db]
set port_master [$db findMaster BUFx16f_ASAP7_75t_$primary_vt]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_$primary_vt]
# The delay chains use SLVT buffers. Their delay falls from SS to FF in nearly the ratio of the trunk's (0.64
# against 0.68), where an LVT BUFx2 falls to 0.55 and left the padded groups 50 ps early at FF.
set delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
set clock_buffers [lmap drive {4 8 12f} {string cat BUFx$drive _ASAP7_75t_ $primary_vt}]
set core [$block getCoreArea]
set die [$block getDieArea]

# FREE ROWS
# Trunk buffers go only where a row is free, which is neither over a tile nor in the notch.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_boxes [$inst getBBox]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
}

proc is_free {x y} {
  global tile_boxes row_spans core row_height
  foreach box $tile_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  set index [expr {($y - [$core yMin]) / $row_height}]
  if {![dict exists $row_spans $index]} {
    return 0
  }
  foreach span [dict get $row_spans $index] {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# The free point nearest to (x, y) along x or y, within 20 um
proc nearest_free {x y} {
  global repeater_step
  for {set step 0} {$step <= 20} {incr step} {
    foreach {dx dy} {0 1 0 -1 1 0 -1 0} {
      set point [list [expr {$x + $dx * $step * $repeater_step}] [expr {$y + $dy * $step * $repeater_step}]]
      if {[is_free {*}$point]} {
        return $point
      }
    }
  }
  return [list $x $y]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc is_input {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
}

proc is_clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# Nets of the trunks are clock nets, so that wire estimates take the clock RC and the router the clock layers.
proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc add_buffer {master name point input output} {
  global block
  lassign $point x y
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Trunk wire from a net at one point to another, first along the given axis, with a repeater every 40 um. Where
# that point lies over a tile or in the notch, the repeater goes to the last free point before it. The short pitch
# keeps the trunk's delay mostly in its cells, so that it scales from corner to corner as the tile's insertion
# delay and the delay chains do. Returns the net at the far end.
set repeater_pitch [ord::microns_to_dbu 40.0]
set repeater_step [ord::microns_to_dbu 1.0]
set trunk_count 0
proc trunk_wire {prefix net from to first_axis} {
  global block trunk_master repeater_pitch repeater_step trunk_count
  lassign $from x0 y0
  lassign $to x1 y1
  set bend [expr {$first_axis eq "x" ? [list $x1 $y0] : [list $x0 $y1]}]
  set run 0
  set blocked 0
  set free_point {}
  foreach {start end} [list $from $bend $bend $to] {
    lassign $start sx sy
    lassign $end ex ey
    set length [expr {abs($ex - $sx) + abs($ey - $sy)}]
    for {set step $repeater_step} {$step < $length} {incr step $repeater_step} {
      set point [list [expr {$sx + ($ex - $sx) * $step / $length}] [expr {$sy + ($ey - $sy) * $step / $length}]]
      incr run $repeater_step
      if {[is_free {*}$point]} {
        set free_point $point
        set free_run $run
      } elseif {$sy == $ey} {
        incr blocked $repeater_step
      }
      if {$run >= $repeater_pitch && [llength $free_point]} {
        set next [clock_net ${prefix}_[incr trunk_count]]
        add_buffer $trunk_master ${prefix}_repeater_$trunk_count $free_point $net $next
        set net $next
        set run [expr {$run - $free_run}]
        set free_point {}
      }
    }
  }
  # Over a tile only M7 is free, and it runs north and south, so a run along x there can only detour.
  if {$blocked > 20 * $repeater_step} {
    puts [format "warning: %s from (%.1f, %.1f) to (%.1f, %.1f) um runs %.1f um along x without rows" $prefix \
      {*}[lmap value [concat $from $to] {ord::dbu_to_microns $value}] [ord::dbu_to_microns $blocked]]
  }
  return $net
}

# Clusters of points {item x y}: points within gap of each other join, on a grid of that pitch, and a cluster wider
# or taller than span is halved at its median until it fits.
proc clusters {points gap span} {
  set cells [dict create]
  foreach point $points {
    lassign $point item x y
    dict lappend cells [list [expr {$x / $gap}] [expr {$y / $gap}]] $point
  }
  set seen [dict create]
  set found {}
  foreach cell [dict keys $cells] {
    if {[dict exists $seen $cell]} {
      continue
    }
    dict set seen $cell 1
    set queue [list $cell]
    set members {}
    while {[llength $queue]} {
      set queue [lassign $queue current]
      lappend members {*}[dict get $cells $current]
      lassign $current cx cy
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set neighbour [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
          if {[dict exists $cells $neighbour] && ![dict exists $seen $neighbour]} {
            dict set seen $neighbour 1
            lappend queue $neighbour
          }
        }
      }
    }
    lappend found {*}[split_cluster $members $span]
  }
  return $found
}

proc split_cluster {members span} {
  set xs [lmap point $members {lindex $point 1}]
  set ys [lmap point $members {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $members] < 2} {
    return [list $members]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 $half-1] $span] [split_cluster [lrange $sorted $half end] $span]]
}

# TILE INSERTION DELAY
# The tile's registers are clocked at the arrival at its clock pin plus the mean of the min and max clock tree
# paths of its Liberty view.
proc tile_insertion {corner} {
  global env
  set file [open $env(TOP_TILE_VIEWS)/aeq_tile_$corner.lib]
  set text [read $file]
  close $file
  set delays {}
  foreach side {min max} {
    set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    set pattern [string map [list SIDE $side] $pattern]
    if {![regexp $pattern $text -> delay]} {
      error "aeq_tile_$corner.lib: the clock pin has no ${side}_clock_tree_path"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}
foreach corner $env(ASAP7_CORNERS) {
  set insertion($corner) [tile_insertion $corner]
  puts [format "tile insertion at %s: %.1f ps" $corner $insertion($corner)]
}

# CLOCK GROUPS
# Every load of a clock port joins one group, and the trunk reaches each group at one input:
# * a tile clock pin, alone;
# * a clock gate, which moves to the middle of its registers, and whose subtree the tree builder makes;
# * a cluster of registers of one kind (port registers u_port_*, transport registers u_xport_*, or the rest),
#   driven by a leaf buffer at its middle, whose subtree the tree builder makes.
# Registers within 15 um of each other cluster, and a cluster spans at most 60 um.
set cluster_gap [ord::microns_to_dbu 15.0]
set cluster_span [ord::microns_to_dbu 60.0]
set groups [dict create]
set leaf_nets {}

proc register_kind {name} {
  switch -glob -- [lindex [split $name /.] 0] {
    u_port_* { return port }
    u_xport_* { return transport }
    default { return top }
  }
}

proc clock_loads {inst} {
  set loads {}
  foreach output [$inst getITerms] {
    if {[[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[is_input $load] && [is_clock_pin $load]} {
        lappend loads $load
      }
    }
  }
  return $loads
}

foreach clock_port {clk hclk} {
  set port_net [[$block findBTerm $clock_port] getNet]
  set registers [dict create]
  foreach iterm [$port_net getITerms] {
    if {![is_input $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set gated [clock_loads $inst]
    if {[[$inst getMaster] isBlock]} {
      dict set groups [dict size $groups] [dict create clock $clock_port name "tile [$inst getName]" input $iterm \
        point [nearest_free {*}[box_centre [$iterm getBBox]]] sinks [list $iterm] tile 1]
    } elseif {[llength $gated]} {
      lassign [mean_point [lmap load $gated {box_centre [[$load getInst] getBBox]}]] x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      lappend leaf_nets [[[lindex $gated 0] getNet] getName]
      dict set groups [dict size $groups] [dict create clock $clock_port name "gate [$inst getName]" input $iterm \
        point [list $x $y] sinks $gated tile 0]
    } else {
      dict lappend registers [register_kind [$inst getName]] [list $iterm {*}[box_centre [$inst getBBox]]]
    }
  }
  dict for {kind points} $registers {
    foreach cluster [clusters $points $cluster_gap $cluster_span] {
      set index [dict size $groups]
      set leaf_net [clock_net ${clock_port}_leaf_$index]
      set sinks [lmap point $cluster {lindex $point 0}]
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      set point [mean_point [lmap point $cluster {lrange $point 1 2}]]
      set leaf [add_buffer $trunk_master ${clock_port}_leaf_buffer_$index $point $port_net $leaf_net]
      lappend leaf_nets [$leaf_net getName]
      dict set groups $index [dict create clock $clock_port name "$kind $index" input [$leaf findITerm A] \
        point $point sinks $sinks tile 0]
    }
  }
}

# A rib {y groups}: its height is that of the group farthest from the spine, and its groups are in order of
# distance from the spine.
proc rib_row {row root_x} {
  upvar groups groups
  set distances [lmap index $row {list $index [expr {abs([lindex [dict get $groups $index point] 0] - $root_x)}]}]
  set ordered [lmap item [lsort -integer -index 1 $distances] {lindex $item 0}]
  return [list [lindex [dict get $groups [lindex $ordered end] point] 1] $ordered]
}

proc compare_y {groups a b} {
  expr {[lindex [dict get $groups $a point] 1] - [lindex [dict get $groups $b point] 1]}
}

# TRUNKS
# A clock's root buffer stands at the middle of the bounding box of its groups, which for clk lies in TOP, between
# the X column, the Y tiles and the notch. A feed with repeaters brings the port there, first along the normal of
# the port's edge. From the root a spine runs north and south, and at the height of each row of groups a rib
# buffer on the spine drives a rib east or west along the channel or through TOP. Each group's input hangs on the
# rib, so that a chain of delay buffers can later go between the rib and that group alone.
set rib_gap [ord::microns_to_dbu 12.0]
foreach clock_port {clk hclk} {
  set clock_members [dict keys [dict filter $groups script {index group} {
    expr {[dict get $group clock] eq $clock_port}
  }]]
  set xs [lmap index $clock_members {lindex [dict get $groups $index point] 0}]
  set ys [lmap index $clock_members {lindex [dict get $groups $index point] 1}]
  set root [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  lassign $root root_x root_y

  # Feed
  set bterm [$block findBTerm $clock_port]
  set port_net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set pin [list [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]]
  set feed_axis [expr {[$pin_box xMin] <= [$die xMin] || [$pin_box xMax] >= [$die xMax] ? "x" : "y"}]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  set feed_net [clock_net ${clock_port}_feed]
  add_buffer $port_master ${clock_port}_port_buffer $pin $port_net $feed_net
  set feed_net [trunk_wire ${clock_port}_feed $feed_net $pin $root $feed_axis]
  set root_net [clock_net ${clock_port}_root]
  add_buffer $port_master ${clock_port}_root_buffer $root $feed_net $root_net
  puts [format "%s: root at (%.1f, %.1f) um, %d groups" $clock_port [ord::dbu_to_microns $root_x] \
    [ord::dbu_to_microns $root_y] [llength $clock_members]]

  # Rows of groups
  # Each side of the spine is taken apart. A row spans at most 12 um, and its rib runs at the height of its group
  # farthest from the spine, which lies in a channel or in TOP, so the long run stays where rows and tracks are.
  set ribs {}
  foreach side {west east} {
    set side_groups {}
    foreach index $clock_members {
      if {($side eq "west") == ([lindex [dict get $groups $index point] 0] < $root_x)} {
        lappend side_groups $index
      }
    }
    set row {}
    foreach index [lsort -command [list compare_y $groups] $side_groups] {
      set y [lindex [dict get $groups $index point] 1]
      if {[llength $row] && $y - [lindex [dict get $groups [lindex $row 0] point] 1] > $rib_gap} {
        lappend ribs [rib_row $row $root_x]
        set row {}
      }
      lappend row $index
    }
    if {[llength $row]} {
      lappend ribs [rib_row $row $root_x]
    }
  }

  # Spine and ribs
  foreach direction {north south} {
    set spine_ribs {}
    foreach rib [lsort -integer -index 0 $ribs] {
      if {($direction eq "north") == ([lindex $rib 0] >= $root_y)} {
        lappend spine_ribs $rib
      }
    }
    if {$direction eq "south"} {
      set spine_ribs [lreverse $spine_ribs]
    }
    set spine_net $root_net
    set spine_y $root_y
    foreach rib $spine_ribs {
      lassign $rib rib_y rib_groups
      set spine_net [trunk_wire ${clock_port}_spine $spine_net [list $root_x $spine_y] [list $root_x $rib_y] y]
      set spine_y $rib_y
      set tap_net [clock_net ${clock_port}_rib_[incr trunk_count]]
      add_buffer $trunk_master ${clock_port}_rib_buffer_$trunk_count [list $root_x $rib_y] $spine_net $tap_net
      set tap_x $root_x
      foreach index $rib_groups {
        set x [lindex [dict get $groups $index point] 0]
        set tap_net [trunk_wire ${clock_port}_rib $tap_net [list $tap_x $rib_y] [list $x $rib_y] x]
        set tap_x $x
        set input [dict get $groups $index input]
        $input disconnect
        $input connect $tap_net
        dict set groups $index tap $tap_net
        dict set groups $index tap_point [list $x $rib_y]
        dict set groups $index delays {}
      }
    }
  }
}
detailed_placement

# GROUP SUBTREES
# The builder makes only the leaf nets and the clock gates' nets. The trunk above them stays as placed.
clock_tree_synthesis -clk_nets [join $leaf_nets] -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# GROUP LATENCY
# The mean clock arrival at a group's registers, midway between early and late, in ps. A tile counts with its
# insertion delay.
set sta_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}
dict for {index group} $groups {
  if {[dict get $group tile]} {
    set iterm [dict get $group input]
    dict set sta_pins $iterm [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}

proc clock_arrival {pin corner} {
  set times {}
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
    error "[get_full_name $pin]: no propagated clock arrival at $corner"
  }
  return [expr {0.5e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times])}]
}

proc group_latency {group corner} {
  global sta_pins insertion
  set total 0.0
  foreach sink [dict get $group sinks] {
    set total [expr {$total + [clock_arrival [dict get $sta_pins $sink] $corner]}]
  }
  set latency [expr {$total / [llength [dict get $group sinks]]}]
  if {[dict get $group tile]} {
    set latency [expr {$latency + $insertion($corner)}]
  }
  return $latency
}

proc measure_groups {} {
  global groups env
  sta::worst_slack_cmd max
  set latencies [dict create]
  dict for {index group} $groups {
    foreach corner $env(ASAP7_CORNERS) {
      dict set latencies $index $corner [group_latency $group $corner]
    }
  }
  return $latencies
}

# DELAY CHAINS
# A group that its tap reaches early gets a chain of delay buffers next to the tap.
proc set_delay_chain {index count} {
  global groups block delay_master
  set group [dict get $groups $index]
  set input [dict get $group input]
  $input disconnect
  foreach inst [dict get $group delays] {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set net [dict get $group tap]
  set delays {}
  set clock_port [dict get $group clock]
  for {set stage 0} {$stage < $count} {incr stage} {
    set next [clock_net ${clock_port}_delay_${index}_$stage]
    lappend delays [add_buffer $delay_master ${clock_port}_delay_buffer_${index}_$stage [dict get $group tap_point] \
      $net $next]
    set net $next
  }
  $input connect $net
  dict set groups $index delays $delays
}

# BALANCE
# The latest group of each clock at the slow corner, as built, sets the target at both corners. Each other group
# gets the chain length that brings its worse corner nearest the target. The mean delay of a chain stage at each
# corner is measured after each pass.
set corners $env(ASAP7_CORNERS)
set latencies [measure_groups]
foreach clock_port {clk hclk} {
  set clock_groups($clock_port) [dict keys [dict filter $groups script {index group} {
    expr {[dict get $group clock] eq $clock_port}
  }]]
  set latest [lindex $clock_groups($clock_port) 0]
  foreach index $clock_groups($clock_port) {
    if {[dict get $latencies $index [lindex $corners 0]] > [dict get $latencies $latest [lindex $corners 0]]} {
      set latest $index
    }
  }
  set target($clock_port) [dict get $latencies $latest]
  puts "$clock_port: latest group [dict get $groups $latest name], [dict map {corner time} $target($clock_port) {
    format %.1f $time
  }] ps"
}
# First guess of a stage's delay: 20 ps at the slow corner, scaled to the others as the latest clk group scales.
foreach corner $corners {
  set stage_delay($corner) [expr {20.0 * [dict get $target(clk) $corner] / [dict get $target(clk) [lindex $corners 0]]}]
}

proc chain_length {index stages target} {
  global latencies corners stage_delay
  set best $stages
  set best_error Inf
  for {set count 0} {$count <= $stages + 40} {incr count} {
    set error 0.0
    foreach corner $corners {
      set late [expr {[dict get $latencies $index $corner] + ($count - $stages) * $stage_delay($corner)}]
      set error [expr {max($error, abs($late - [dict get $target $corner]))}]
    }
    if {$error < $best_error - 0.5} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

for {set pass 1} {$pass <= 6} {incr pass} {
  set changes {}
  foreach clock_port {clk hclk} {
    foreach index $clock_groups($clock_port) {
      set stages [llength [dict get $groups $index delays]]
      set wanted [chain_length $index $stages $target($clock_port)]
      if {$wanted != $stages} {
        set_delay_chain $index $wanted
        dict set changes $index [expr {$wanted - $stages}]
      }
    }
  }
  puts "balance pass $pass: [dict size $changes] chains changed"
  if {![dict size $changes]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set latencies [measure_groups]
  foreach corner $corners {
    set delay 0.0
    set stages 0
    dict for {index group} $groups {
      set chain [dict get $group delays]
      if {[llength $chain]} {
        set first [get_pins [[lindex $chain 0] getName]/A]
        set last [get_pins [[lindex $chain end] getName]/Y]
        set delay [expr {$delay + [clock_arrival $last $corner] - [clock_arrival $first $corner]}]
        incr stages [llength $chain]
      }
    }
    if {$stages} {
      set stage_delay($corner) [expr {$delay / $stages}]
    }
    puts [format "  %.1f ps a stage at %s" $stage_delay($corner) $corner]
  }
}

# GROUP TABLE
puts [format "%-52s %6s %6s%s" group sinks delays [join [lmap corner $corners {format " %8s" "$corner ps"}] ""]]
dict for {index group} $groups {
  set times [lmap corner $corners {format " %8.1f" [dict get $latencies $index $corner]}]
  puts [format "%-52s %6d %6d%s" "[dict get $group clock] [dict get $group name]" [llength [dict get $group sinks]] \
    [llength [dict get $group delays]] [join $times ""]]
}

# CONSTRAINTS ON THE TREE
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_corners "after the tree"

# REPAIR
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 150
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1
report_corners "repaired"
write_db $env(TOP_BUILD)/cts.odb
