# Useful skew on the trimmed top (flow/common/skew_stage.tcl): Vt swaps on the delay chains as planned over every
# pair of chains, then hold swaps. TOP_SKEW_INPUT names the trimmed database and TOP_SKEW_SPEF its parasitics, which
# are true still, since no wire changes. The stage reads every corner of ASAP7_CORNERS (make gives it SS TT FF).
set skew_input [expr {[info exists env(TOP_SKEW_INPUT)] ? $env(TOP_SKEW_INPUT) : "trim"}]
set stage_input $env(TOP_BUILD)/$skew_input.odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl
set ::clock_tree_built 1

foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $env(TOP_SKEW_SPEF)
}
read_constraints
# The constraints are read again after the shifts, since the port budgets follow the mean clock arrival; the
# parasitics after them, since a load set after the SPEF is timed wrongly until the SPEF is read again.
proc skew_reload {} {
  global env
  read_constraints
  foreach corner $env(ASAP7_CORNERS) {
    read_spef -corner $corner $env(TOP_SKEW_SPEF)
  }
}
set skew_dir $env(TOP_BUILD)
set skew_tag [expr {[info exists env(TOP_SKEW_TAG)] ? $env(TOP_SKEW_TAG) : "skew"}]
source $env(AEQ_ROOT)/flow/common/skew_stage.tcl
