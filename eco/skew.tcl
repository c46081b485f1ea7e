# Useful skew on the ECO top's trimmed database with the updated kit (flow/common/skew_stage.tcl), as the frozen
# top's skew stage (flow/aeq/skew.tcl). ECO_SKEW_INPUT names the database and its parasitics.
set eco_input $env(ECO_BUILD)/$env(ECO_SKEW_INPUT).odb
source $env(AEQ_ROOT)/eco/eco_level.tcl
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $eco_build/$env(ECO_SKEW_SPEF).spef
}
read_repair_constraints
# The constraints are read again after the shifts, since the port budgets follow the mean clock arrival; the
# parasitics after them, since a load set after the SPEF is timed wrongly until the SPEF is read again.
proc skew_reload {} {
  global env eco_build
  read_repair_constraints
  foreach corner $env(ASAP7_CORNERS) {
    read_spef -corner $corner $eco_build/$env(ECO_SKEW_SPEF).spef
  }
}
set skew_dir $eco_build
set skew_tag skew
source $env(AEQ_ROOT)/flow/common/skew_stage.tcl
