source flow/lib/openroad.tcl
source flow/lib/scan_chains.tcl

read_platform SS
read_verilog $out_dir/synth.v
link_design $design_name

set replaced [scan_replace]

set handle [open $report_dir/scan.txt w]
puts $handle "scan_flops $replaced"
report_cells $handle
close $handle

save_stage scan
write_verilog $out_dir/scan.v
