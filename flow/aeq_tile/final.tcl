source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_BUILD)/post_route.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl

# DRIVERS WITHOUT LOADS
# The scan chains take over the scan_out ports after synthesis, which leaves the buffers and ties that held the
# ports low driving nets without a load. write_verilog names such a net after its old port, so the netlist would
# show two drivers on each scan_out. Cells whose outputs all drive such nets are removed with their nets, until
# none is left. A cell with an unconnected output (the tree's dummy loads) stays.
set block [ord::get_db_block]
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set outputs [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getNet] : ""}
    }] ""]
    if {![llength $outputs] || "NULL" in $outputs} continue
    set loaded 0
    foreach net $outputs {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set loaded 1
      }
    }
    if {$loaded} continue
    puts "removed [$inst getName] ([[$inst getMaster] getName]), driving [lmap net $outputs {$net getName}]"
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    set found 1
  }
}

# FILL
# Each Vt has its own implant layer, so every Vt that the rows hold needs fillers of its own.
set fillers {}
foreach vt $env(ASAP7_PLACE_VT) {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# FINAL VIEWS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $env(TILE_BUILD)/6_final.odb
write_def $env(TILE_BUILD)/6_final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $env(TILE_BUILD)/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so the SS and FF corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $env(TILE_BUILD)/6_final.spef
