# Read the written views back

set views_dir $::env(VIEWS)
set mode $::env(MODE)
source flow/$::env(BLOCK)/setup.tcl

# Read the models
# A model that OpenSTA can't read stops the session.
foreach corner {SS TT FF} {
  read_liberty $views_dir/${design}_$corner.lib
}
puts "views: models read back"

# Read the constraints on the netlist
set seen {}
foreach file $liberty(SS) {
  set family [regsub {_nldm_.*|\.lib.*} [file tail $file] ""]
  if {$family ni $seen} {
    lappend seen $family
    read_liberty $file
  }
}
read_verilog $views_dir/$design.v
link_design $design
log_begin $views_dir/work/readback_$mode.log
read_sdc $views_dir/${design}_$mode.sdc
log_end
set handle [open $views_dir/work/readback_$mode.log]
set messages [read $handle]
close $handle
if {[regexp -nocase {warning|error} $messages]} {
  puts $messages
  puts "views: FAIL, the $mode constraints do not read back cleanly on the netlist"
  exit 1
}
report_checks -path_delay max -group_path_count 1 -format end
puts "views: $mode constraints read back on the netlist"
