# Placement stage

source flow/lib/common.tcl

read_libraries SS
read_db $build_dir/scan.odb
set ::test_inputs_free 1
read_constraints func
set_parasitics
set_dont_use $synth_dont_use
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -repair_tns 100

# Legalize
detailed_placement
# No optimize_mirroring: on the same database at the same thread count it does not mirror the same cells
# (two runs of scripts/cts_repeat.tcl: 39,839 against 39,837), so a rebuild would not repeat the layout.
check_placement
estimate_parasitics -placement

# Check supplies of new cells
global_connect
check_supplies

# Report the worst paths at the slow corner
report_checks -scenes SS -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

finish_stage place $build_dir/place.odb
