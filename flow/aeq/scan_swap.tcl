# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and Vt. Both have only QN, so the data polarity is unchanged.
# SE goes to scan_en now and SI stays open until the top's chains are stitched.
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

# The reset synchronizers keep the kit's only flop with an asynchronous reset, which has no scan twin. They stay
# out of the chains. Any other register type would be missed.
set synchronizers 0
set leftover {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQNx1_* $master_name] && [string match u_reset_sync_* [$inst getName]]} {
    incr synchronizers
    continue
  }
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend leftover "[$inst getName] ($master_name)"
  }
}
puts "scan swap: $synchronizers reset synchronizer flops left without scan"
if {[llength $leftover]} {
  error "registers without a scan twin: [lrange $leftover 0 9]"
}
