# LIBRARIES
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set kit_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
# FLAT_LIBERTY_DIR names an updated kit's Liberty folder (the kit-update ECO), with the installed kit's file names.
set liberty_dir [expr {[info exists env(FLAT_LIBERTY_DIR)] && $env(FLAT_LIBERTY_DIR) ne "" ? $env(FLAT_LIBERTY_DIR) : $kit_dir}]
suppress_msg 1111
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $kit_dir/fakeram_256x64.lib

# NETLISTS
read_verilog $env(FLAT_TILE_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design aeq
set tiles [get_cells -filter "ref_name == aeq_tile" *]
set tile_names [lsort [lmap tile $tiles {get_full_name $tile}]]
puts "tile instances: [join $tile_names {, }]"

# PARASITICS
# Each copy of the tile gets the tile's own SPEF under its instance path.
set extracted [expr {$env(FLAT_PARASITICS) eq "extracted"}]
if {$extracted} {
  if {$env(FLAT_TOP_SPEF) ne ""} {
    read_spef $env(FLAT_TOP_SPEF)
  }
  foreach tile $tile_names {
    read_spef -path $tile $env(FLAT_TILE_SPEF)
  }
  report_parasitic_annotation
}

# CONSTRAINTS
# Routed netlists carry their trees, so clocks are propagated from the pins into every tile. The SDC's port budgets
# then count from the mean clock arrival over every register, the tiles' included, so port paths read differently
# from the top's own sign-off, which sees the tile as a macro.
set ::clock_tree_built $extracted
source $env(FLAT_SDC)
if {$extracted} {
  set_propagated_clock [all_clocks]
}

# The tile's own SDC derates its SRAMs, which have a typical view only. The top's SDC knows no SRAM, so the
# flat session repeats those derates.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# SLACK
set tile_inputs {}
set tile_outputs {}
foreach pin [get_pins -of_objects $tiles] {
  if {[get_property $pin direction] eq "input"} {
    lappend tile_inputs $pin
  } else {
    lappend tile_outputs $pin
  }
}

# A path's slack property is in the Liberty time unit (ps), while the TNS command returns seconds.
proc slack_ps {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc tns_ps {side} {
  return [format %.1f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
}

set summary [open $env(FLAT_SUMMARY) w]
puts $summary [list $mode $corner \
  setup [slack_ps max] [tns_ps max] \
  hold [slack_ps min] [tns_ps min] \
  into_tiles [slack_ps max -through $tile_inputs] [slack_ps min -through $tile_inputs] \
  out_of_tiles [slack_ps max -through $tile_outputs] [slack_ps min -through $tile_outputs] \
  parasitics [expr {$extracted ? "extracted" : "none"}]]
close $summary

# REPORTS
puts "\n=== worst setup paths into the tiles"
report_checks -path_delay max -through $tile_inputs -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -through $tile_inputs -fields {fanout cap slew} -digits 1
puts "\n=== worst setup paths out of the tiles"
report_checks -path_delay max -through $tile_outputs -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -through $tile_outputs -fields {fanout cap slew} -digits 1
puts "\n=== worst hold paths into the tiles"
report_checks -path_delay min -through $tile_inputs -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -through $tile_inputs -digits 1
puts "\n=== worst hold paths out of the tiles"
report_checks -path_delay min -through $tile_outputs -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -through $tile_outputs -digits 1
puts "\n=== worst paths overall"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
puts "\n=== clock latency and skew"
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
