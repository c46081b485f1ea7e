# Worst and total slack of setup and hold at every corner, in ps.
proc report_corner_slack {label} {
  foreach corner $::env(ASAP7_CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "%-12s %-3s %-5s WNS %8.1f ps  TNS %10.1f ps" $label $corner $check $worst $total]
    }
  }
}
