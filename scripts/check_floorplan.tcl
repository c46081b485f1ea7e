source $env(AEQ_ROOT)/flow/aeq_tile/tile_outline.tcl
read_db $env(TILE_DB)

set block [ord::get_db_block]
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc near {a b} {
  return [expr {abs($a - $b) < 0.0005}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
if {![near [microns [$die dx]] $tile_width] || ![near [microns [$die dy]] $tile_height]} {
  fail "die is [microns [$die dx]] x [microns [$die dy]] um, not $tile_width x $tile_height"
}
lassign $tile_core_margins margin_west margin_south margin_east margin_north
set core_margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
  [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
foreach expected $tile_core_margins measured $core_margins side {west south east north} {
  if {![near $expected $measured]} {
    fail "core margin $side is $measured um, not $expected"
  }
}

# UTILIZATION
# Cells, taps and macros over the core. The target holds for the routed tile, so no earlier stage may exceed it.
set target_utilization 54.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used_area / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "utilization %.1f %%" $utilization]
if {$utilization > $target_utilization} {
  fail [format "utilization %.1f %% is above %.1f %%" $utilization $target_utilization]
}

# MACROS
# Two SRAMs at the south corners, flush with the core, each with its pin edge facing the other. place_macro puts
# the SRAM pins on M4 tracks, which may leave a gap of less than one M4 pitch to the core edge.
set flush [$block micronsToDbu 0.048]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_sram_master} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $srams] != 2} {
  fail "[llength $srams] $tile_sram_master instances, not 2"
}
foreach item [lsort -integer -index 0 $srams] side {west east} {
  set inst [lindex $item 1]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box yMin] - [$core yMin] >= $flush || [$box yMin] < [$core yMin]} {
    fail "$name is not flush with the core's south edge"
  }
  set gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  if {$gap < 0 || $gap >= $flush} {
    fail "$name is not flush with the core's $side edge"
  }
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set pin_middle [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
  set macro_middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($side eq "west" && $pin_middle < $macro_middle) || ($side eq "east" && $pin_middle > $macro_middle)} {
    fail "$name ([$inst getOrient]) faces its pins away from the tile"
  }

  # Keep-out: no standard cell inside the halo
  set halo [$block micronsToDbu $tile_sram_halo]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
        [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
      fail "[$other getName] lies in the keep-out of $name"
    }
  }
}

# PINS
# Signal pins on M5 at the north edge, in the east half, with the clock at the middle of the group.
set pin_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $tile_supply_layer} {
          fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  lappend pin_x $x
  if {$layer ne $tile_pin_layer} {
    fail "port $name is on $layer"
  }
  if {[$shape yMax] != [$die yMax]} {
    fail "port $name is not on the north edge"
  }
  if {$x < $tile_width / 2 || $x > $tile_width} {
    fail "port $name is outside the east half of the north edge"
  }
  if {$name eq $tile_clock_pin} {
    set clock_x $x
  }
}
set supply_pins 0
foreach net {VDD VSS} {
  if {[$block findBTerm $net] ne "NULL"} {
    incr supply_pins
  }
}
if {$supply_pins != 2} {
  fail "the tile has $supply_pins of its 2 supply pins"
}
if {![info exists clock_x]} {
  fail "no clock pin $tile_clock_pin"
} else {
  # The two sides of the group differ by a few pins, so the clock may sit up to 5% of the span off its middle.
  set group_span [expr {[tcl::mathfunc::max {*}$pin_x] - [tcl::mathfunc::min {*}$pin_x]}]
  set group_middle [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
  if {abs($clock_x - $group_middle) > 0.05 * $group_span || ![near $clock_x $tile_clock_pin_x]} {
    fail "clock pin at $clock_x um, the group's middle is $group_middle um"
  }
}

# ROUTING LAYERS
# Signals M2 to M6, and no shape of the grid above the supply pin layer.
set tech [ord::get_db_tech]
set layer_range [list [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
                      [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
if {$layer_range ne $tile_signal_layers} {
  fail "routing layers are [join $layer_range -], not [join $tile_signal_layers -]"
}
set top_level [[$tech findLayer [lindex $tile_signal_layers 1]] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through SI and QN, buffers and inverters aside, and together
# they hold every register. No chain ends on a synchronizer flop.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Scan inputs and scan outputs reached from a net, through repeaters
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set next [[$inst getFirstOutput] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set registers [$inst getName] 0
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    fail "register [$inst getName] ($master) has no scan input"
  }
}

set chain_count [llength [get_ports scan_in*]]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set tail ""
  while {1} {
    set next [reached $net]
    if {[llength $next] != 1} {
      fail "chain $chain forks or breaks after [expr {$tail eq "" ? "scan_in" : [$tail getName]}]"
      break
    }
    set next [lindex $next 0]
    if {[$next getObjectType] == $odb::dbBTermObj} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [$next getName]"
      }
      break
    }
    set tail [$next getInst]
    if {[dict get $registers [$tail getName]]} {
      fail "[$tail getName] is in two chains"
      break
    }
    dict set registers [$tail getName] 1
    incr length
    set net [[$tail findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain breaks at [$tail getName]"
      break
    }
  }
  if {$tail ne "" && [string match -nocase *sync* [$tail getName]]} {
    fail "chain $chain ends on the synchronizer flop [$tail getName]"
  }
  lappend lengths $length
}
puts "scan chains: $lengths flops"
set unchained [llength [lsearch -all [dict values $registers] 0]]
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}
if {[llength $lengths] != 4} {
  fail "[llength $lengths] chains, not 4"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths differ by more than one flop"
}

# Every scan enable comes from scan_en, through repeaters only
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL"} {
    continue
  }
  set net [$enable getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getObjectType] != $odb::dbITermObj || ![is_repeater [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $scan_enable} {
    fail "[$inst getName]/SE is not driven from scan_en"
  }
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "floorplan and scan check: [llength $failures] failures"
  exit 1
}
puts "floorplan and scan check: pass"
