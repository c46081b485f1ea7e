# NAME CLASHES
# Databases placed before the scan enable buffers got names of their own hold instances and nets that share a
# name, and the exported Verilog then declares the name twice. Such instances are renamed.
set clashes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename [string map {scan_en_group scan_en_buffer} $name]
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename ${name}_cell
    }
    incr clashes
  }
}
puts "instances renamed for name clashes: $clashes"
