set eco_input $env(ECO_START)
source $env(AEQ_ROOT)/eco/eco_level.tcl
set report [open $eco_build/swap_report.txt w]

# FILL
# Fill and decap come out first and go back in the final stage.
remove_fillers
set before [net_pins $block]
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [[$inst getMaster] getName]
}

# BANNED CELLS
# A banned cell with an allowed cell of the same function and pins is resized: the new master takes its name and
# nets. Any other is rebuilt from the cells of its replacement. All start at the old origin and are legalized
# below. The cells are remade rather than swapped, because the timer cannot compare a master without a Liberty
# cell (swapMaster crashed in equivCellsArcs).
set resized 0
set rebuilt 0
set added 0
set movable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists kit_replacement($master_name)]} continue
  set cells $kit_replacement($master_name)
  set name [$inst getName]
  dict set movable $name 1

  set same_pins [expr {[llength $cells] == 1}]
  foreach {pin signal} [lindex $cells 0 1] {
    if {$pin ne $signal} {
      set same_pins 0
    }
  }

  # Pins of the banned cell and the nets on them
  set signals {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    dict set signals [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : $net}]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set source [$inst getSourceType]

  # In a cell with several outputs, a part that drives only an unused output is left out. A cell with one output
  # keeps every part even when the output is open, because the clock tree's dummy loads are such cells.
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr outputs
    }
  }
  set parts {}
  foreach cell $cells {
    lassign $cell part_master part_pins
    set master [[ord::get_db] findMaster $part_master]
    set used 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set signal [dict get $part_pins [$mterm getName]]
      if {$outputs > 1 && [$mterm getIoType] eq "OUTPUT" && ![string match @* $signal] && [dict get $signals $signal] eq ""} {
        set used 0
      }
    }
    if {$used} {
      lappend parts [list $master $part_pins]
    }
  }
  odb::dbInst_destroy $inst

  set index 0
  foreach part $parts {
    lassign $part master part_pins
    set part_name [expr {$same_pins ? $name : "${name}_kit$index"}]
    set new [odb::dbInst_create $block $master $part_name]
    foreach {pin signal} $part_pins {
      if {[string match @* $signal] && ![dict exists $signals $signal]} {
        dict set signals $signal [odb::dbNet_create $block ${name}_kit_[string range $signal 1 end]]
      }
      set net [dict get $signals $signal]
      if {$net ne ""} {
        [$new findITerm $pin] connect $net
      }
    }
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    # A replacement keeps the source of the cell it replaces (TIMING for the tree's dummy loads).
    $new setSourceType $source
    dict set movable $part_name 1
    incr index
  }
  if {$same_pins} {
    incr resized
  } else {
    incr rebuilt
    incr added $index
  }
}
global_connect
puts $report "banned instances resized: $resized"
puts $report "banned instances rebuilt: $rebuilt, from $added new cells"

# LEGALIZATION
legalize_cells $block $movable

# A dry run stops after legalization, with the slack that the replacement alone leaves.
if {[info exists env(ECO_DRY_RUN)] && $env(ECO_DRY_RUN)} {
  read_repair_constraints
  estimate_parasitics -placement
  report_kit_slack swapped
  report_kit_slack swapped $report
  check_placement -verbose
  puts $report "nets to route again: [destroy_stale_wires $block $before]"
  close $report
  write_db $eco_build/swap_dry_run.odb
  exit
}

# REPAIR
# Wires are estimated from placement with the release's layer RC. Only the new cells and those that repair adds
# or resizes move in the legalization after it.
read_repair_constraints
estimate_parasitics -placement
report_kit_slack swapped
report_kit_slack swapped $report
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_design
repair_timing -setup -repair_tns 100
repair_hold $hold_margin
report_kit_slack repaired
report_kit_slack repaired $report
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name] || [dict get $frozen $name] ne [[$inst getMaster] getName]} {
    dict set movable $name 1
  }
}
# At the top, the cells that repair adds keep two free sites on each side. Repair puts a hold buffer at its
# driver, and the frozen top's 256 hold cells on the sample inputs, which the kit update bans, become buffers of
# less delay: in run top-eco-r18 the swap's hold buffers then filled an 8 x 12 um window at the west edge with 928
# buffers, and the ECO route stalled there at 114 markers from its 13th iteration on. One free site a side left
# that window 70% full (883 cells on 67.4 of 96 um2).
set padded {}
if {$level eq "top"} {
  foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
      lappend padded [$inst getName]
    }
  }
}
puts $report "cells added by repair, padded in legalization: [llength $padded]"
legalize_cells $block $movable $padded
check_placement -verbose
global_connect

# STALE WIRES
# Every net whose pins changed, moved or turned loses its wires, and only those are routed again.
set stale [destroy_stale_wires $block $before]
set total 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr total
  }
}
puts $report "nets to route again: $stale of $total"
close $report
puts "nets to route again: $stale of $total"
write_db $eco_build/swap.odb
