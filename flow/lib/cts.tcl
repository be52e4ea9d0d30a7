# Clock tree stage

source flow/lib/common.tcl

read_libraries {SS FF}
read_db $build_dir/place.odb
read_constraints func
set_parasitics
set_dont_use $synth_dont_use

# Estimate clock wires on M5
# The platform's clock wire of 51 ohm/um is far above the upper layers that the tree uses.
set_wire_rc -clock -layer M5

# Build the block's trunk and tree
source flow/$::env(BLOCK)/clock.tcl
write_db $build_dir/cts_tree.odb

# Time with the built tree
# Port delays count from the mean clock arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_skew -scenes SS
report_clock_skew -scenes FF
report_checks -scenes SS -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $report_dir/cts_paths_before_repair.txt

# Repair slew, capacitance and fanout with the test inputs free
# The timer gives a net under case analysis no slew, so the test enable net, which the split gates join
# in hundreds, and the scan enable net are only repaired with both released.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Repair setup in the functional mode
# Scan enable and test mode stay held here. Both are static in every mode and shift runs at 10 ns, so a
# setup path from either at the core period is not one that the block has.
repair_timing -setup -setup_margin 5 -repair_tns 100

# Repair hold at both corners with the test inputs free
# Released, the shift paths along the chains get hold repair too. The margin covers the parasitics after
# routing and the flat view at the top, which both cost a few ps.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25

# Legalize
detailed_placement
# No optimize_mirroring: on the same database at the same thread count it does not mirror the same cells
# (two runs of scripts/cts_repeat.tcl: 39,839 against 39,837), so a rebuild would not repeat the layout.
check_placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Check supplies of new cells
global_connect
check_supplies

# Report
foreach corner {SS FF} {
  puts [format "cts: %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
report_checks -scenes SS -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/cts_paths.txt
report_checks -scenes FF -path_delay min -group_path_count 10 -format full_clock_expanded \
  > $report_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt

finish_stage cts $build_dir/cts.odb
