# Worst setup paths and the longest detours of a globally routed top: GRT_DB is the database, GRT_TOP_BUILD and
# TOP_TILE_VIEWS as for the flow's stages. Each net's guide length is set against half the perimeter of its pins.
set stage_input $env(GRT_DB)
source $env(AEQ_ROOT)/flow/aeq/session.tcl
set ::clock_tree_built 1
read_constraints
if {![grt::have_routes]} {
  error "grt_paths: $env(GRT_DB) holds no global routes"
}
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end -corner SS
report_checks -path_delay max -corner SS -fields {cap slew fanout} -digits 1

set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set guides [$net getGuides]
  if {![llength $guides]} {
    continue
  }
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set b [$iterm getBBox]
    lappend xs [expr {([$b xMin] + [$b xMax]) / 2}]
    lappend ys [expr {([$b yMin] + [$b yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set b [$bterm getBBox]
    lappend xs [expr {([$b xMin] + [$b xMax]) / 2}]
    lappend ys [expr {([$b yMin] + [$b yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$length > 2 * $hpwl + 40000} {
    lappend rows [list [$net getName] [ord::dbu_to_microns $length] [ord::dbu_to_microns $hpwl] \
      [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] \
      [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] [llength $xs]]
  }
}
puts "detoured nets (guides over twice the pins' half perimeter plus 20 um): [llength $rows]"
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 60] {
  puts [format "  %-40s guides %6.1f um  hpwl %6.1f um  pins (%.1f, %.1f) to (%.1f, %.1f), %d pins" {*}$row]
}
