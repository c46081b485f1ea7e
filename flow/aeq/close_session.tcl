# Opens the input of a closure stage ($close_input, a stage name) at the top: the frozen top with the installed kit
# (session.tcl), or, with ECO_LEVEL set, the kit-update ECO's top with the updated kit (eco/eco_level.tcl). Sets
# close_build to the stage's build folder, and gives both the frozen flow's read_constraints and report_corners.
if {[info exists env(ECO_LEVEL)]} {
  set eco_input $env(ECO_BUILD)/$close_input.odb
  source $env(AEQ_ROOT)/eco/eco_level.tcl
  set close_build $env(ECO_BUILD)
  proc read_constraints {} {
    read_repair_constraints
  }
  proc report_corners {label} {
    report_kit_slack $label
  }
} else {
  set stage_input $env(TOP_BUILD)/$close_input.odb
  source $env(AEQ_ROOT)/flow/aeq/session.tcl
  set close_build $env(TOP_BUILD)
}
