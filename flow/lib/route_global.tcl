# Global routing stage: trunk guides, global route and repair with the routed parasitics

source flow/lib/common.tcl

read_libraries {SS FF}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_dont_use $synth_dont_use

# Find the clock trunks and hold their buffers
# The trunk's guides are fixed below, so no later legalization may move its buffers.
set db_block [ord::get_db_block]
set trunk_nets {}
foreach net [$db_block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets $net
    foreach iterm [$net getITerms] {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}
puts "route: [llength $trunk_nets] clock trunk nets"

# Report slack at every corner
proc report_slack {label} {
  foreach corner {SS FF} {
    puts [format "%s: %s setup %.1f ps (TNS %.1f), hold %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}

# Route the clock trunks on M6 and M7
# The global router gives every clock net one layer range, and the leaf nets belong on the lower layers. So
# all nets are routed once with clocks held to M6 and M7, the trunks' guides are kept, and the trunks get
# them back after the real pass. That first pass overflows on M6 and M7 and is cut short, since only the
# few trunk nets count.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
pin_access
global_route -allow_congestion -congestion_iterations 2
set trunk_guides {}
foreach net $trunk_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend trunk_guides [list $net [$guide getLayer] $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
}

proc restore_trunk_guides {} {
  global trunk_nets trunk_guides
  foreach net $trunk_nets {
    $net clearGuides
  }
  foreach item $trunk_guides {
    lassign $item net layer via x0 y0 x1 y1 congested term
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $term
  }
}

# Route globally
# Each layer keeps a quarter of its tracks free for the detailed router, and the router stops on overflow.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# Repair with the routed parasitics
# Slew and hold are repaired with the test inputs free and setup with them held, as after the tree. Cells moved by
# legalization are routed again incrementally.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
global_connect
check_supplies
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
report_slack "global route repaired"
report_checks -scenes SS -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/route_global_paths.txt
restore_trunk_guides
write_db $build_dir/route_global.odb
