# SETUP REPAIR
# SLVT cells are offered to timing repair only, so they go where a path needs them and nowhere else.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100
detailed_placement

# VT SHARE
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {$slvt > $slvt_share_limit * $cells} {
  error "SLVT share [format %.3f [expr {double($slvt) / $cells}]] is above $slvt_share_limit"
}
