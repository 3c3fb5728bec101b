yosys -import
source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

set out_dir $::env(OUT_DIR)
set liberty_dir $::env(LIBERTY_DIR)
set synth_libs [lsort [glob $liberty_dir/*_LVT_SS_*.lib]]

# READ
foreach lib $synth_libs {
  read_liberty -lib $lib
}
# Hardened blocks stay black boxes with their RTL ports, which their abstracts match.
read_slang {*}$::env(RTL_FILES) --top $design_name {*}[join [lmap macro $macro_names {list --blackboxed-module $macro}]]
hierarchy -check -top $design_name

# yosys-slang copies the generate variables of a black-boxed module onto its instances as parameters, which the
# netlist readers reject, so they are removed.
foreach macro $macro_names {
  tee -q -o $out_dir/macro_cells.txt dump t:$macro
  set handle [open $out_dir/macro_cells.txt]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
    lappend names $name
  }
  close $handle
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$macro
  }
}

# COARSE
proc_clean
yosys proc

# Every register keeps its own cell until mapping. Registers cloned on purpose look equal to opt_merge, which would
# fold them back into one driver and undo the fanout split.
setattr -set keep 1 t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce t:\$adff t:\$adffe t:\$aldff t:\$dffsr
if {$flatten} {
  flatten
}

# Arrays become registers here, one word to each element. Left to the memory passes, the words of an array written
# as a whole were merged into wider ones (level_im[0][31:0] for lanes 0 to 3), and the register names then named
# other RTL bits.
memory_collect
memory_map
synth -top $design_name -nofsm -run coarse:fine
synth -top $design_name -nofsm -run fine:check
setattr -set keep 1 t:\$_*DFF*
opt_clean

# Registers are named after the nets that they drive, so that scan, equivalence and the crossing
# checks find them by their RTL names.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# MAPPING
dfflibmap -liberty [glob $liberty_dir/*_SEQ_LVT_SS_*.lib] {*}[join [lmap cell $dont_use_cells {list -dont_use $cell}]]
opt -purge

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.898"
close $handle
abc -D $abc_delay_ps -constr $constraints {*}[join [lmap lib $synth_libs {list -liberty $lib}]] \
  {*}[join [lmap cell $dont_use_cells {list -dont_use $cell}]]

setattr -unset keep t:*DFF*
opt_clean -purge

# CLEANUP
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
insbuf -buf {*}$buffer_cell
opt_clean -purge
check -assert

tee -o $out_dir/synth_stat.txt stat {*}[join [lmap lib $synth_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
