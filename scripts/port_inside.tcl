# Inside part of the north and south port paths

set limit_ps 630
if {[info exists ::env(INSIDE_LIMIT_PS)]} {
  set limit_ps $::env(INSIDE_LIMIT_PS)
}

# Load the database unless the session has one
if {[ord::get_db_block] eq "NULL"} {
  suppress_message STA 1212
  source [file join [file dirname [info script]] .. flow mld setup.tcl]
  foreach lib $liberty(SS) {
    read_liberty $lib
  }
  puts "port_inside: reading $::env(ODB)"
  read_db $::env(ODB)
  source $platform_dir/setRC.tcl
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
  }
  source [file join [file dirname [info script]] .. constraints mld_func.sdc]
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}

# Find the mean arrivals
foreach clock {clk cfg_clk} {
  set mean($clock) [mean_clock_arrival $clock]
  puts [format "port_inside: mean arrival of %s %.1f ps" $clock $mean($clock)]
}

# Measure every path of every port
# The inside part runs from the mean arrival of the port's clock to the port for an output, and from the port to
# the mean arrival for an input, so a register clocked early or late against the mean is charged to this side.
# Point arrivals count from the launching clock's own edge, with no shift for a path between the two clocks.
set rows {}
set missing {}
foreach port [get_ports {n_* s_*}] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100]
  }
  set worst ""
  foreach end $ends {
    set points [get_property $end points]
    set start_ps [sta::time_sta_ui [[lindex $points 0] arrival]]
    set arrival_ps [sta::time_sta_ui [[lindex $points end] arrival]]
    set start_is_port [get_property [[lindex $points 0] pin] is_port]
    if {[$end is_output_delay] && $start_is_port} {
      set inside [expr {$arrival_ps - $start_ps}]
    } elseif {[$end is_output_delay]} {
      set clock [get_name [$end target_clk]]
      set inside [expr {$arrival_ps - $mean($clock)}]
    } else {
      set clock [get_name [get_property $end startpoint_clock]]
      set setup_ps [sta::time_sta_ui [$end margin]]
      set capture_ps [sta::time_sta_ui [$end target_clk_delay]]
      set inside [expr {$arrival_ps - $start_ps + $setup_ps + $mean($clock) - $capture_ps}]
    }
    set other [get_full_name [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
    if {$worst eq "" || $inside > [lindex $worst 0]} {
      set worst [list $inside $name $other]
    }
  }
  if {$worst eq ""} {
    lappend missing $name
  } else {
    lappend rows $worst
  }
}

# Report
puts [format "%-16s %-32s %10s" port "far end" "inside ps"]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row inside name other
  puts [format "%-16s %-32s %10.1f" $name $other $inside]
}
if {[llength $missing]} {
  puts "port_inside: no timed path at [llength $missing] ports: [lsort $missing]"
  exit 1
}
if {![llength $rows]} {
  puts "port_inside: no n_ or s_ port found"
  exit 1
}
lassign [lindex [lsort -real -decreasing -index 0 $rows] 0] inside name other
set verdict [expr {$inside > $limit_ps ? "over" : "within"}]
puts [format "port_inside: worst %.1f ps at %s, %s the limit of %s ps across %d ports" $inside $name $verdict $limit_ps [llength $rows]]
if {$inside > $limit_ps} {
  exit 1
}
