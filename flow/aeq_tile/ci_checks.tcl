source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_BUILD)/global_place.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl

set block [ord::get_db_block]
set mode $env(TILE_MODE)
set failures {}

proc verdict {failures} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  if {[llength $failures]} {
    puts "tile CI checks, $::mode: [llength $failures] failures"
    exit 1
  }
  puts "tile CI checks, $::mode: pass"
  exit 0
}

# CONSTRAINTS
# The SDC must read without a warning, so a name that matches nothing stops the landing.
sta::redirect_string_begin
if {[catch {read_sdc $env(AEQ_ROOT)/constraints/aeq_tile_$mode.sdc} error]} {
  lappend failures "$mode SDC: $error"
}
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages \n] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "$mode SDC: $line"
  }
}

# In shift mode OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so the registers
# behind the gates look unclocked there. Endpoints and layout are judged in the functional mode, the flow's own.
if {$mode ne "func"} {
  verdict $failures
}

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
set messages [sta::redirect_string_end]
puts $messages
if {[string trim $messages] ne ""} {
  lappend failures "check_setup: [lindex [split [string trim $messages] \n] 0]"
}

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Legalized here, so that check_placement judges macros, rows and cells together. The floorplan check reads the
# legalized copy, since global placement alone leaves cells in the macro keep-outs.
detailed_placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

write_db $env(TILE_BUILD)/ci_legalized.odb
verdict $failures
