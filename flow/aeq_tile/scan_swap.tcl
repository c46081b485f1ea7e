# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and Vt. Both have only QN, so the data polarity is unchanged.
# SE goes to scan_en now and SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set flop_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${flop_name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $flop_name
  incr swapped
}
puts "scan swap: $swapped flops replaced by SDFH"

# Any other register type would be left out of the chains.
set leftover {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    lappend leftover "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $leftover]} {
  error "registers without a scan twin: [lrange $leftover 0 9]"
}
