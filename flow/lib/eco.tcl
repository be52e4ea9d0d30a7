# Timing ECO on the routed database

source flow/lib/common.tcl

read_libraries {SS FF}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_dont_use $synth_dont_use

# Read the extracted parasitics at both corners
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}

proc report_slack {label} {
  foreach corner {SS FF} {
    puts [format "%s: %s setup %.1f ps (TNS %.1f), hold %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}
report_slack "eco before"

# Hold the clock tree in place
# Only new and resized cells may move in the legalization below, so no trunk, tree or balance buffer moves
# and no routed clock wire needs a new route.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair hold, then setup
# Hold is repaired with the test inputs free, so that the shift paths along the chains are repaired too,
# with a small margin for the flat view at the top. Setup is repaired with them held.
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
global_connect
check_supplies

# Route the changed nets
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] router violations"

# Time the repaired design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_slack "eco after"
report_checks -scenes SS -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/eco_paths.txt
report_checks -scenes FF -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/eco_hold_paths.txt
finish_stage eco $build_dir/eco.odb
