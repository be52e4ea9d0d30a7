# Global placement stage

source flow/lib/common.tcl

read_libraries SS
read_db $build_dir/floorplan.odb

# Leave scan enable and test mode free, so that repair also sees shift paths
set ::test_inputs_free 1
read_constraints func
check_constrained
set_parasitics
set_dont_use $synth_dont_use

# Buffer ports
# Every switching port gets its own buffer beside the pin.
buffer_ports -inputs -outputs

# Place for timing and routability
# Timing-driven mode takes about 19 minutes on this netlist, so the CI run,
# which only checks the constraints and the floorplan, places for wire length.
if {[info exists ::env(TIMING_DRIVEN)] && $::env(TIMING_DRIVEN) == 0} {
  global_placement -routability_driven -density 0.65
} else {
  global_placement -timing_driven -routability_driven -density 0.65
}
estimate_parasitics -placement

# Check supplies of new cells
global_connect
check_supplies

finish_stage global_place $build_dir/global_place.odb
