# UPDATED KIT
# Liberty, layer RC and replacement table of the late release, as eco/kit_update.py writes them. The SRAM keeps the
# installed view, which the release leaves alone. ECO_KIT=installed reads the installed kit instead, and
# ECO_RULES names other extraction rules, for the reports that split the cost of the release.
set kit_dir $env(KIT_UPDATE_DIR)
set macro_liberty_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[info exists env(ECO_KIT)] && $env(ECO_KIT) eq "installed"} {
  set liberty_dir $macro_liberty_dir
  set rc_dir $env(FLOW_HOME)/platforms/asap7
} else {
  set liberty_dir $kit_dir/lib
  set rc_dir $kit_dir
  source $kit_dir/replacements.tcl
}
set rules_file $rc_dir/rcx_patterns.rules
if {[info exists env(ECO_RULES)] && $env(ECO_RULES) ne ""} {
  set rules_file $env(ECO_RULES)
}
set macro_names {fakeram_256x64}
set primary_vt [string map {VT ""} [lindex $env(ASAP7_PLACE_VT) 0]]   ;# flops, ties, taps and clock buffers

# The kit's FF views lack a few XOR and half-adder arcs of the SS views, and some output pins carry timing groups.
suppress_message STA 1111
suppress_message STA 1212

define_corners {*}$env(ASAP7_CORNERS)
foreach corner $env(ASAP7_CORNERS) {
  foreach vt $env(ASAP7_PLACE_VT) {
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $macro_liberty_dir/$macro.lib
  }
}

# Wire RC of the release, applied after the design is read. setRC.tcl alone sets the first corner only, so its
# lines are repeated for every other corner.
proc apply_kit_rc {} {
  global env rc_dir
  set rc_file [open $rc_dir/setRC.tcl]
  set rc_lines [split [read $rc_file] \n]
  close $rc_file
  foreach line $rc_lines {
    if {[regexp {^set_(layer|wire)_rc } $line]} {
      {*}$line
      foreach corner [lrange $env(ASAP7_CORNERS) 1 end] {
        {*}$line -corner $corner
      }
    }
  }
  set_dont_use $env(ASAP7_DONT_USE)
}

proc extract_with_kit_rules {} {
  global rules_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules_file
}

# Worst and total slack of setup and hold at every corner, in ps.
proc report_kit_slack {label {channel stdout}} {
  global env
  foreach corner $env(ASAP7_CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $channel [format "%-14s %-3s %-5s WNS %8.1f ps  TNS %10.1f ps" $label $corner $check $worst $total]
    }
  }
}

# Pins of every signal net, to find the nets whose wires an edit has made stale.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

proc destroy_stale_wires {block before} {
  set stale 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr stale
  }
  return $stale
}

# Legalization that moves only the cells in the list. Every other cell is locked for the pass and placed again
# after it, so that the frozen placement stays where legal.
# Removes the wires of every signal net and returns their count. An ECO route that kept the wires of unchanged
# nets stopped on DRT-1231 (a pin of an unchanged neighbour left without an access point) in each of four
# attempts on the tile, at a new pin each time, so the ECO routes the whole level again from its guides.
proc destroy_all_wires {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# The cells named in padded keep two free sites on each side in this legalization, so that buffers that repair
# stacks on one driver spread out (see swap.tcl).
proc legalize_cells {block movable {padded {}}} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set padded_insts {}
  foreach name $padded {
    if {[$block findInst $name] ne "NULL"} {
      lappend padded_insts [sta::find_instance $name]
    }
  }
  if {[llength $padded_insts] > 0} {
    set_placement_padding -instances $padded_insts -left 2 -right 2
  }
  detailed_placement
  if {[llength $padded_insts] > 0} {
    set_placement_padding -instances $padded_insts -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
