source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_BUILD)/place.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
source $env(AEQ_ROOT)/flow/aeq_tile/slack.tcl
read_sdc $env(AEQ_ROOT)/constraints/aeq_tile_func.sdc

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M6. M5's values are closer.
foreach corner $env(ASAP7_CORNERS) {
  set_wire_rc -clock -layer M5 -corner $corner
}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers. The SRAM clock pins
# are taken off before the tree and joined to the register tree after it.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# Non-default rules are left off the tree, because repair after the tree stops with ODB-0445 when they are on.
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# SRAMS ON THE REGISTER TREE
# Each SRAM joins the leaf net whose buffer is nearest its clock pin, among the leaves that no clock gate feeds.
proc is_ungated {inst} {
  while {[string match clkbuf* [$inst getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
  }
  return 0
}

proc leaf_nets {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![is_ungated $inst]} continue
    set net [[$inst getFirstOutput] getNet]
    foreach sink [$net getITerms] {
      if {[string match *DF* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
        lappend leaves [list $inst $net]
        break
      }
    }
  }
  return $leaves
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [leaf_nets $block]
foreach iterm $sram_clock_pins {
  lassign [box_center [$iterm getBBox]] pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer net
    lassign [box_center [$buffer getBBox]] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "SRAM %s clock on %s, %.1f um from its buffer" [[$iterm getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $env(AEQ_ROOT)/constraints/aeq_tile_func.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corner_slack tree

# TIMING REPAIR
# scan_en is free in this SDC, so shift paths get hold repair too. The margin covers flat timing, which reads
# hold inside the tile 4 to 6 ps worse than the tile alone.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 12
report_corner_slack repaired

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_slack cts
report_clock_skew -setup
report_clock_skew -hold
write_db $env(TILE_BUILD)/cts.odb
