# SESSION
# Opens $eco_input with the updated kit. ECO_LEVEL is tile or top; the top also reads the tile's ECO views.
source $env(AEQ_ROOT)/eco/eco_kit.tcl
set level $env(ECO_LEVEL)
if {$level eq "top"} {
  foreach corner $env(ASAP7_CORNERS) {
    read_liberty -corner $corner $env(ECO_TILE_VIEWS)/aeq_tile_$corner.lib
  }
}
read_db $eco_input
apply_kit_rc
set block [ord::get_db_block]
set eco_build $env(ECO_BUILD)
file mkdir $eco_build
set ::clock_tree_built 1

# LEVEL SETTINGS
if {$level eq "tile"} {
  source $env(AEQ_ROOT)/flow/aeq_tile/tile_outline.tcl
  set signal_layers [join $tile_signal_layers -]
  set clock_layers [join $tile_clock_layers -]
  set hold_margin 12           ;# ps, as the tile flow, for flat timing inside the top
  set fill_names {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
} else {
  set signal_layers M2-M7
  set clock_layers M4-M7
  set hold_margin 6            ;# ps, as the top flow
  # Plain fillers only. Decap cells placed after routing can break spacing to the wires.
  set fill_names {FILLER FILLERxp5}
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# CONSTRAINTS
proc read_repair_constraints {} {
  global env level
  if {$level eq "tile"} {
    read_sdc $env(AEQ_ROOT)/constraints/aeq_tile_func.sdc
  } else {
    read_sdc $env(AEQ_ROOT)/constraints/aeq_flow.sdc
    # Repair's slew limit, as in the top flow: a tile pin has no limit of its own.
    set_max_transition 150 [current_design]
  }
}

proc read_mode_constraints {mode} {
  global env level
  if {$level eq "tile"} {
    read_sdc $env(AEQ_ROOT)/constraints/aeq_tile_$mode.sdc
  } else {
    read_sdc $env(AEQ_ROOT)/constraints/aeq_$mode.sdc
  }
}

# HOLD REPAIR
# The kit's delay cells are all fractional, so hold is mended with full-drive buffers only. At the top the flow
# SDC leaves scan_en free already, as the top flow's repair stages do.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20
}

proc physical_only_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
