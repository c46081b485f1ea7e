# LIBRARIES AND DATABASE
source $env(AEQ_ROOT)/flow/common/asap7.tcl
foreach corner $env(ASAP7_CORNERS) {
  read_liberty -corner $corner $env(TOP_TILE_VIEWS)/aeq_tile_$corner.lib
}
read_db $stage_input
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl

# FAST CORNER WIRES
# setRC.tcl sets the layer RC of the first corner only, and the fast corner is then timed without wire load
# (EST-0018). Its lines are applied again to every other corner.
set rc_file [open $env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach corner [lrange $env(ASAP7_CORNERS) 1 end] {
  foreach line $rc_lines {
    if {[regexp {^set_(layer|wire)_rc } $line]} {
      {*}$line -corner $corner
    }
  }
}

# CONSTRAINTS
proc read_constraints {} {
  global env
  read_sdc $env(AEQ_ROOT)/constraints/aeq_flow.sdc
  # Repair's slew limit, as in placement: a tile pin has no limit of its own.
  set_max_transition 150 [current_design]
}

set block [ord::get_db_block]

# Setup and hold slack at every corner, in ps
proc report_corners {label} {
  global env
  foreach corner $env(ASAP7_CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
