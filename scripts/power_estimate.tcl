# Power estimate before routing

# The activity is the sign-off's own simulation of the workload on the same netlist (activity/activity.tcl of
# a run of 'signoff run --only power' on that database, which stops at extraction before routing). The port
# loads and the SRAM views come from a sign-off power folder. Without SPEF the wires are estimated from the
# placement.
source flow/lib/common.tcl
set power_dir $::env(POWER_DIR)
puts "power_estimate: $::env(ODB) with the activity $::env(ACTIVITY)"

# Read the typical cells and the sign-off's SRAM views
foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_*]] {
  if {![string match *SRAM* $library]} {
    read_liberty $library
  }
}
foreach library [lsort [glob $power_dir/macro*.lib]] {
  read_liberty $library
}
read_db $::env(ODB)

# Estimate or read the parasitics
set_parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Apply the port loads and the activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
namespace eval ::so {}
source $::env(ACTIVITY)

# Write the power of each instance and the netlist
set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
write_verilog $::env(OUT).v
puts "power_estimate: table in $::env(OUT), netlist in $::env(OUT).v"
