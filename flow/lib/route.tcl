# Detailed routing stage
# The detailed router runs in a session of its own on the saved global route. Run in the same session as global
# routing and the repairs, it gave two builds of one commit different wires from equal global routes (28,444 and
# 28,451 violations after its first pass), while four sessions of its own on a saved global route gave one DEF
# (run signoff-10).

source flow/lib/common.tcl

read_libraries {SS FF}
read_db $build_dir/route_global.odb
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

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/maze.log \
  -save_guide_updates -drc_report_iter_step 10 -verbose 1

# Repair antennas
# The kit's rules are checked after each pass, and jumpers to a higher layer mend what they find.
for {set pass 0} {$pass < 3} {incr pass} {
  set violations [check_antennas -report_file $report_dir/antenna.txt]
  if {$violations == 0} {
    break
  }
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}
if {[check_antennas] > 0} {
  fail "antenna violations remain after repair"
}

# Save the routed database
# The extraction below drops the router's patches from the database in memory, and a database written after
# it lost 32,843 V1 enclosures and 27 wires in the GDS (run route-3), so it is written first.
puts "route: [detailed_route_num_drvs] router violations"
estimate_parasitics -placement
finish_stage route $build_dir/route.odb

# Time the routed design
# Extracted parasitics reach the timer only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_slack "detailed route"
