read_db $env(BUMP_DB)
set block [ord::get_db_block]

# BUMP ARRAY
# Each rail has a bump on every second M9 strap of its own, 43.2 um apart in x and y, and the two rails are offset
# by half that pitch in both, so the array is a checkerboard. A bump is a 16 um pad, fed into the M9 straps of its
# own net under the pad at three points along each strap, because M9 is thin and a single point per bump
# overstates the drop.
set pad 16.0
set point_step 6.0
set bump_pitch 43.2
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set notch_x [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set notch_y [expr {$die_top / 2}]

proc inside_die {x y} {
  global notch_x notch_y
  return [expr {!($x > $notch_x && $y > $notch_y)}]
}

set lines {}
foreach net {VDD VSS} offset {0 1} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  set points {}
  set bumps 0
  for {set index $offset} {$index < [llength $straps]} {incr index 2} {
    lassign [lindex $straps $index] x y_low y_high
    for {set y [expr {10.0 + $offset * $bump_pitch / 2}]} {$y < $die_top} {set y [expr {$y + $bump_pitch}]} {
      if {![inside_die $x $y] || $y - $pad / 2 < $y_low || $y + $pad / 2 > $y_high} {
        continue
      }
      foreach step {-1 0 1} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step * $point_step}]]
      }
      incr bumps
    }
  }
  puts "$net: $bumps bumps, [llength $points] source points"
  lappend lines "sources.$net = \[[join $points {, }]\]"
}

set output [open $env(BUMP_TOML) w]
puts $output "# Bump array on M9, written by flow/aeq/bumps.tcl (make top-bumps) from the power grid."
foreach line $lines {
  puts $output $line
}
close $output
