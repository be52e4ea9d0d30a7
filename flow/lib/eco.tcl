# Timing ECO on the routed database

source flow/lib/common.tcl

read_libraries {SS FF}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_dont_use $synth_dont_use
set db_block [ord::get_db_block]

proc report_slack {label} {
  foreach corner {SS FF} {
    puts [format "%s: %s setup %.1f ps (TNS %.1f), hold %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}

# Time with the extracted parasitics
# The placement estimate is made first only to set how the repair estimates the nets that it changes, since
# the database's guides cannot serve as global routes. The SPEF then replaces it on every routed net.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}
report_slack "eco before"

# Record every cell
array set before {}
foreach inst [$db_block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc unchanged {inst} {
  global before
  set name [$inst getName]
  return [expr {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# Repair hold on the functional paths
# The test inputs are held, so the data inputs of the scan flops are timed and setup is kept.
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# Repair hold on the shift paths
# With both test inputs at 1 only the scan inputs of the flops are timed. Their setup at the core period is
# not a path that the block has, since shift runs at 10 ns, so setup is not held back here.
set_case_analysis 1 [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -allow_setup_violations
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Repair setup by sizing alone
# Rebuffering needs global routes, which a routed database does not keep.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Legalize the new and resized cells
# Every other cell is locked, so no routed wire but those of the changed nets needs a new route.
set held {}
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
check_supplies

# Clear the wires of the changed nets
# A net loses its wires when one of its cells is new, resized or moved, or stands beside such a cell in its
# row or the rows above and below. The router found no access point on an untouched neighbour's pin when
# that pin's wires were kept (DRT-1231), so the neighbours' nets are routed again as well.
set dbu [$db_block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]
set reach [expr {round(1.0 * $dbu)}]
set rows {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set changed_nets {}
set changed_cells 0
set touched_cells {}
foreach inst [$db_block getInsts] {
  if {[unchanged $inst]} {
    continue
  }
  incr changed_cells
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach entry [dict get $rows $y] {
      lassign $entry x0 x1 other
      if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
        dict set touched_cells [$other getName] $other
      }
    }
  }
}
dict for {name inst} $touched_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $touched_cells] cells with their neighbours, [dict size $changed_nets] nets to route again"

# Give the changed nets global routes
# The repair's new and changed nets have no guides, and the routed nets keep their wires. The settings are
# those of the routing stage.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_eco.rpt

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
