# Detailed routing stage of the timing ECO
# The router runs in a session of its own on the ECO's saved global route, for the reason given in the routing
# stage.

source flow/lib/common.tcl

read_libraries {SS FF}
read_db $build_dir/eco_global.odb
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_dont_use $synth_dont_use

proc report_slack {label} {
  foreach corner {SS FF} {
    puts [format "%s: %s setup %.1f ps (TNS %.1f), hold %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}

# Route every net
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

# Repair antennas, as after the first detailed route
for {set pass 0} {$pass < 3} {incr pass} {
  set violations [check_antennas -report_file $report_dir/antenna_eco.txt]
  if {$violations == 0} {
    break
  }
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
}
if {[check_antennas] > 0} {
  fail "antenna violations remain after the ECO"
}

# Save the repaired database before extraction, which drops the router's patches (see the routing stage)
puts "eco: [detailed_route_num_drvs] router violations"
estimate_parasitics -placement
finish_stage eco $build_dir/eco.odb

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
