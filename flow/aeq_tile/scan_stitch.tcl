# SCAN STITCHING
# Four chains, stitched by placed location. The flops are split into four vertical stripes of equal count, and
# each chain runs down the west half of its stripe and back up the east half, so both of its ends are near the
# pins on the north edge. SDFH has only QN, so the data inverts at every stage of a chain.
set block [ord::get_db_block]
set chain_count 4
set band_height 2.16   ;# um, eight rows per serpentine pass

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over horizontal bands, from north to south or from south to north.
proc serpentine {flops band direction} {
  set keyed {}
  foreach flop $flops {
    lassign [flop_center $flop] x y
    set row [expr {int($y / $band)}]
    if {$direction eq "down"} {
      set row [expr {-$row}]
    }
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Synchronizer wrappers keep "sync" in their instance names. No chain ends on one of their flops, so none ends
# on a first stage.
proc is_synchronizer {flop} {
  return [string match -nocase *sync* [$flop getName]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [flop_center $inst] 0] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
set band [$block micronsToDbu $band_height]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set stripe {}
  foreach item [lrange $flops $first $last] {
    lappend stripe [lindex $item 1]
  }
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band down] \
                    [serpentine [lrange $stripe $half end] $band up]]

  # Move synchronizer flops away from the end of the chain.
  for {set moved 0} {[is_synchronizer [lindex $order end]] && $moved < [llength $order]} {incr moved} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # Chain input through a buffer at the port
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set link_net [odb::dbNet_create $block scan_in_link_$chain]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $link_net
  [[lindex $order 0] findITerm SI] connect $link_net

  # Flop to flop
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [[lindex $order [expr {$index - 1}]] findITerm QN]
    set net [$previous getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_${chain}_$index]
      $previous connect $net
    }
    [[lindex $order $index] findITerm SI] connect $net
  }

  # Chain output through a buffer at the port. The port leaves the tie cell that held it low.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [odb::dbNet_create $block scan_out_link_$chain]
  $scan_out connect $out_net
  set tail [[lindex $order end] findITerm QN]
  set tail_net [$tail getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block scan_tail_$chain]
    $tail connect $tail_net
  }
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $tail_net
  [$out_buffer findITerm Y] connect $out_net

  # Both buffers start at their pins and are legalized with the rest.
  foreach {buffer bterm} [list $in_buffer $scan_in $out_buffer $scan_out] {
    set pin_box [$bterm getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
  }
  puts "scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
