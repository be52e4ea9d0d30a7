# Final stage

source flow/lib/common.tcl

read_libraries SS
read_db $build_dir/eco_vt.odb
set final_dir $build_dir/final
file mkdir $final_dir

proc count_taps {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      incr count
    }
  }
  return $count
}

# Fill every row
# Only plain fillers go in after routing, since the decap cells' metal can break spacing to the wires. The
# placer fills each gap with the flavour of its neighbours, so every flavour's fillers are offered. Taps and
# endcaps stay where the floorplan put them.
set fillers {}
foreach vt $vt_list {
  set suffix [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
set taps [count_taps]
filler_placement -prefix FILLER_ $fillers
check_placement
if {[count_taps] != $taps} {
  fail "fill changed the taps ($taps before, [count_taps] after)"
}
puts "final: rows filled, $taps taps kept"

# Connect supplies
global_connect
check_supplies

# Write the views
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

# Make a run-time KLayout technology
# The platform's .lyt names its LEF by a path relative to the DEF's folder, so this copy names every LEF by
# its absolute path, and the DEF's vias and cells resolve from any folder.
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lefs [list [file normalize $platform_dir/lef/asap7_tech_1x_201209.lef]]
foreach vt $vt_list {
  lappend lefs [file normalize $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef]
}
foreach macro $macros {
  lappend lefs [file normalize $platform_dir/lef/$macro.lef]
}
set lef_entries [join [lmap lef $lefs {string cat "<lef-files>" $lef "</lef-files>"}] ""]
regsub {<lef-files>.*</lef-files>} $technology $lef_entries technology
set handle [open $final_dir/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

# Stream the GDS
# The cells' own layouts are merged in as instances. The SRAMs have no layout in the kit and stay empty.
set gds_files {}
foreach vt $vt_list {
  lappend gds_files [file normalize $platform_dir/gds/asap7sc7p5t_28_[string map {VT ""} $vt]_220121a.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set status [catch {exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $final_dir/$design.def] \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=[file normalize $final_dir/$design.gds] \
  -rd tech_file=[file normalize $final_dir/klayout.lyt] -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/logs/gds.log} message]
set handle [open $build_dir/logs/gds.log]
set stream_log [read $handle]
close $handle
puts $stream_log
if {$status != 0 || [regexp {\[ERROR\]} $stream_log] || ![file exists $final_dir/$design.gds]} {
  fail "GDS stream failed (see $build_dir/logs/gds.log)"
}
if {[regexp -nocase {warning.*(via|not found)} $stream_log]} {
  fail "GDS stream lost vias or cells (see $build_dir/logs/gds.log)"
}

finish_stage final $final_dir/$design.odb
