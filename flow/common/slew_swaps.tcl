# Vt swaps for slew: the driver of every pin whose slew exceeds limit_ps goes one Vt faster (R to L, L to SL),
# if the kit has that cell and drives no clock net. Returns instance and master names; nothing is changed here.
proc slew_vt_swaps {block limit_ps} {
  set_max_transition $limit_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set db [ord::get_db]
  set swaps {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      # Clock buffers keep their Vt, so that the trees stay as balanced as they were built.
      set db_net [[sta::sta_to_db_pin $driver] getNet]
      if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} continue
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem vt]} {
        set faster [expr {$vt eq "R" ? "${stem}L" : "${stem}SL"}]
        if {[$db findMaster $faster] ne "NULL"} {
          dict set swaps [$inst getName] $faster
        }
      }
    }
  }
  return $swaps
}
