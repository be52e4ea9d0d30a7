# Floorplan stage

source flow/lib/common.tcl

read_abstracts
read_libraries SS
read_verilog $build_dir/synth/$design.v
link_design $design

# Swap flops for their scan twins
source flow/lib/scan_swap.tcl

# Die, rows, tracks and macros
source flow/$::env(BLOCK)/floorplan.tcl

# Check macros
# Each SRAM must lie in the core, on the manufacturing grid, clear of the others.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [[ord::get_db_block] getCoreArea]
set placed_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}
puts "Macros: [llength $placed_macros] placed, fixed and clear of each other"

# Pins
source flow/lib/pins.tcl

# Taps
# The kit's distance of 25 um, with rows cut back by the macro halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/lib/pdn.tcl
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

report_design_area
finish_stage floorplan $build_dir/floorplan.odb
