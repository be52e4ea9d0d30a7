# Steps of the clock tree stage after the tree, with a DEF after each
# Run it twice into two folders on the same tree database and compare the DEF files, to find the step that does
# not repeat:
#   BUILD_DIR=DIR BLOCK=mld THREADS=8 FLOW_HOME=... DATABASE=build/mld/cts_tree.odb openroad -exit scripts/cts_repeat.tcl
# The steps follow flow/lib/cts.tcl from its second reading of the constraints, with the optimize_mirroring that the
# stage had until it was taken out for this finding; this session reads the constraints once.
source flow/lib/common.tcl
read_libraries {SS FF}
read_db $::env(DATABASE)
set_parasitics
set_dont_use $synth_dont_use
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
write_def $build_dir/1_repair_design.def
repair_timing -setup -setup_margin 5 -repair_tns 100
write_def $build_dir/2_repair_setup.def
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
write_def $build_dir/3_repair_hold.def
detailed_placement
write_def $build_dir/4_detailed_placement.def
optimize_mirroring
write_def $build_dir/5_optimize_mirroring.def
