read_db $env(BUMP_DB)
set block [ord::get_db_block]

# BUMP ARRAY
# Each rail has a bump column every 43.2 um, on an M9 strap of its own, starting at its first strap (VDD) or half
# that pitch further on (VSS), and bumps 43.2 um apart in y; the two rails are offset by half the pitch in both, so
# the array is a checkerboard. A bump is a 16 um pad above M9, joined by V9 cuts to every M9 strap of its own net
# that runs under it (three at the 5.4 um strap pitch). The drop check feeds each of those straps at three points
# 6 um apart, because M9 is thin and a single point per bump overstates the drop.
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
        set strap_width [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  set points {}
  set bumps 0
  set first_x [expr {[lindex $straps 0 0] + $offset * $bump_pitch / 2}]
  foreach strap $straps {
    lassign $strap x y_low y_high
    set steps [expr {($x - $first_x) / $bump_pitch}]
    if {$steps < -0.01 || abs($steps - round($steps)) > 0.01} {
      continue
    }
    for {set y [expr {10.0 + $offset * $bump_pitch / 2}]} {$y < $die_top} {set y [expr {$y + $bump_pitch}]} {
      if {![inside_die $x $y] || $y - $pad / 2 < $y_low || $y + $pad / 2 > $y_high} {
        continue
      }
      # Every strap of the bump's net under the pad
      foreach other $straps {
        lassign $other other_x other_low other_high
        if {abs($other_x - $x) + $strap_width / 2 > $pad / 2 || $y - $pad / 2 < $other_low || $y + $pad / 2 > $other_high} {
          continue
        }
        foreach step {-1 0 1} {
          lappend points [format {["M9", %.3f, %.3f]} $other_x [expr {$y + $step * $point_step}]]
        }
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
