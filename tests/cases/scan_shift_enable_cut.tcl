# Scan enable is cut from one flip-flop, which then takes its functional input while the others shift.
set flops [lsort [lmap inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
set victim [[ord::get_db_block] findInst [lindex $flops 100]]
[$victim findITerm SE] disconnect
puts "scan enable cut from [$victim getName]"
