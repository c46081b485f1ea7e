# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $env(VIEW_CORNER)
set env(ASAP7_CORNERS) $corner
source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_DB)
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
set block [ord::get_db_block]

# CONSTRAINTS
# Once the tile has its clock tree, the SDC propagates the clock, and the view's clock pin carries the tree's
# insertion delay for the top's tree builder. The top SDC drives the tile pins from real cells, so the view must
# not hold a driving cell of its own.
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
  }
}
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
source $env(TILE_SDC)
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell

# WIRES
# The wires are annotated after the SDC, so that they see its port loads. A routed tile is extracted, a globally
# routed one is estimated from its routes, and a placed one from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "tile views from $env(TILE_DB): routed $routed, clock tree built $::clock_tree_built"

# VIEWS
file mkdir $env(VIEWS_DIR)
write_timing_model -library_name aeq_tile_$corner $env(VIEWS_DIR)/aeq_tile_$corner.lib
if {$corner eq "SS"} {
  source $env(AEQ_ROOT)/flow/common/tile_abstract.tcl
  write_tile_abstract $block $env(VIEWS_DIR)/aeq_tile.lef
}
