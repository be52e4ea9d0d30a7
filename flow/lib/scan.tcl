# Scan stitching stage

source flow/lib/common.tcl

read_db $build_dir/global_place.odb

# Stitch the chains by location
source flow/lib/scan_stitch.tcl

# Write the netlist for the shift simulation, without cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $scan_dir/$design.v

finish_stage scan $build_dir/scan.odb
