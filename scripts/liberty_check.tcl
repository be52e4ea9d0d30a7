# Liberty model against the macro's own timing

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/mld/setup.tcl
set corner $::env(CORNER)
set model_file $::env(LIBERTY)
set tolerance_pct 3.0
set tolerance_ps 10.0
puts "liberty_check: $model_file against the final netlist at $corner"

# Read the model
# Each timing group becomes a dictionary of its pin, related pin, type and tables. The writer puts one statement
# on a line, so a line that fits none of the forms below stops the check.
proc read_model {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set arcs {}
  set pin ""
  set group ""
  set table ""
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^pin\("(.+)"\) \{$} $line -> pin]} {
      set group ""
      set pin_cap 0.0
    } elseif {$group eq "" && [regexp {^capacitance : ([0-9.]+);$} $line -> pin_cap]} {
      continue
    } elseif {$line eq "timing() \{"} {
      set group [dict create pin $pin pin_cap $pin_cap]
    } elseif {$group ne "" && [regexp {^related_pin : "(.+)";$} $line -> related]} {
      dict set group related $related
    } elseif {$group ne "" && [regexp {^timing_type : (\S+);$} $line -> type]} {
      dict set group type $type
    } elseif {$group ne "" && [regexp {^timing_sense : \S+;$} $line]} {
      continue
    } elseif {$group ne "" && [regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\((\S+)\) \{$} $line -> table template]} {
      dict set group $table index {}
    } elseif {$group ne "" && $table ne "" && [regexp {^index_1\("(.*)"\);$} $line -> values]} {
      dict set group $table index [split [string map {" " ""} $values] ,]
    } elseif {$group ne "" && $table ne "" && [regexp {^values\("(.*)"\);$} $line -> values]} {
      dict set group $table values [split [string map {" " ""} $values] ,]
    } elseif {$line eq "\}" && $table ne ""} {
      set table ""
    } elseif {$line eq "\}" && $group ne ""} {
      lappend arcs $group
      set group ""
    } elseif {$group ne "" && $line ne ""} {
      error "unread line in a timing group: $line"
    }
  }
  return $arcs
}

# Look a table up at a load, straight between its points
proc lookup {table load} {
  set index [dict get $table index]
  set values [dict get $table values]
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set model_arcs [read_model $model_file]
puts "liberty_check: [llength $model_arcs] timing groups read"

# Load the corner alone
suppress_message STA 1212
set seen {}
foreach file $liberty($corner) {
  set family [regsub {_nldm_.*|\.lib.*} [file tail $file] ""]
  if {$family ni $seen} {
    lappend seen $family
    read_liberty $file
  }
}
read_db $::env(ODB)
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)
puts "liberty_check: netlist and parasitics read"

# Time at the model's conditions
# The clocks lose their driving cell as they do for the model, and the derates are removed, because the model
# holds nominal arcs and the integrator applies the derates of the top.
set handle [open $root/constraints/${design}_func.sdc]
set constraints [read $handle]
close $handle
if {[regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $constraints {\1[all_inputs -no_clocks]} constraints] != 1} {
  puts "liberty_check: FAIL, the functional constraints have no single driving cell line"
  exit 1
}
if {![regexp -line {^set_load (\S+) \[all_outputs\]} $constraints -> load]} {
  puts "liberty_check: FAIL, the functional constraints give no load on all outputs"
  exit 1
}
set handle [file tempfile model_sdc]
puts -nonewline $handle $constraints
close $handle
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
unset_timing_derate
puts "liberty_check: constraints read with the clocks undriven and no derates, outputs at $load fF"

proc ps {time} {
  return [sta::time_sta_ui $time]
}

# Measure the inputs
# A setup figure is the data delay from the port to the register plus its setup time less the clock's insertion
# delay there, and a hold figure the reverse. The port's own arrival includes the driving cell, which stays out.
set measured [dict create]
set inputs [all_inputs -no_clocks]
set done 0
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {side type} {max setup_rising min hold_rising} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_check] && ![$end is_gated_clock]} {
          continue
        }
        if {[[$end target_clk_edge] transition] ne "^"} {
          error "$name reaches a register on a falling clock edge, which the check does not model"
        }
        set clock [get_name [$end target_clk]]
        set points [get_property $end points]
        set inside [expr {[ps [$end data_arrival_time]] - [ps [[lindex $points 0] arrival]]}]
        set clock_delay [ps [$end target_clk_delay]]
        if {$side eq "max"} {
          set figure [expr {$inside + [ps [$end margin]] - $clock_delay}]
        } else {
          set figure [expr {$clock_delay + [ps [$end margin]] - $inside}]
        }
        set key [list $name $clock $type $edge]
        if {![dict exists $measured $key] || $figure > [dict get $measured $key]} {
          dict set measured $key $figure
        }
      }
    }
  }
  if {[incr done] % 50 == 0} {
    puts "liberty_check: $done of [llength $inputs] inputs measured"
  }
}

# Measure the outputs
# A clock-to-output figure is the latest arrival at the port after the launching edge, at the constraints' load.
# A path that starts at an input port is a combinational arc.
set outputs [all_outputs]
set done 0
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
      set start [lindex [get_property $end points] 0]
      if {[get_property [$start pin] is_port]} {
        set key [list $name [get_full_name [$start pin]] combinational $edge]
        set figure [expr {[ps [$end data_arrival_time]] - [ps [$start arrival]]}]
      } else {
        set key [list $name [get_name [get_property $end startpoint_clock]] rising_edge $edge]
        set figure [ps [$end data_arrival_time]]
      }
      if {![dict exists $measured $key] || $figure > [dict get $measured $key]} {
        dict set measured $key $figure
      }
    }
  }
  if {[incr done] % 50 == 0} {
    puts "liberty_check: $done of [llength $outputs] outputs measured"
  }
}
puts "liberty_check: [dict size $measured] arcs measured on the netlist"

# Take the model's figure of every arc
set modelled [dict create]
set skipped 0
foreach arc $model_arcs {
  set type [dict get $arc type]
  if {$type in {min_clock_tree_path max_clock_tree_path}} {
    incr skipped
    continue
  }
  # Look up a delay at the load with the pin's own capacitance, which a timer adds to the net
  foreach {edge table} {rise rise_constraint fall fall_constraint rise cell_rise fall cell_fall} {
    if {[dict exists $arc $table]} {
      set at [expr {[string match cell_* $table] ? $load + [dict get $arc pin_cap] : $load}]
      dict set modelled [list [dict get $arc pin] [dict get $arc related] $type $edge] [lookup [dict get $arc $table] $at]
    }
  }
}
puts "liberty_check: [dict size $modelled] arcs in the model, $skipped clock insertion groups not compared"

# Compare
set failed 0
set missing 0
set compared 0
puts [format "%-18s %-10s %-12s %-4s %10s %10s %8s" pin related type edge "model ps" "netlist ps" "diff ps"]
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $measured] [dict keys $modelled]]]] {
  lassign $key pin related type edge
  if {![dict exists $modelled $key]} {
    puts [format "%-18s %-10s %-12s %-4s %10s %10.1f %8s FAIL, missing from the model" $pin $related $type $edge - [dict get $measured $key] -]
    incr missing
    continue
  }
  if {![dict exists $measured $key]} {
    puts [format "%-18s %-10s %-12s %-4s %10.1f %10s %8s FAIL, no such path in the netlist" $pin $related $type $edge [dict get $modelled $key] - -]
    incr missing
    continue
  }
  set model [dict get $modelled $key]
  set netlist [dict get $measured $key]
  set difference [expr {$model - $netlist}]
  set allowed [expr {max($tolerance_ps, $tolerance_pct / 100.0 * abs($netlist))}]
  set verdict ""
  if {abs($difference) > $allowed} {
    set verdict [format " FAIL, over %.1f ps" $allowed]
    incr failed
  }
  puts [format "%-18s %-10s %-12s %-4s %10.1f %10.1f %8.1f%s" $pin $related $type $edge $model $netlist $difference $verdict]
  incr compared
}
if {$compared == 0} {
  puts "liberty_check: $corner FAIL, no arc compared"
  exit 1
}
if {$failed > 0 || $missing > 0} {
  puts "liberty_check: $corner FAIL, $failed of $compared arcs outside ${tolerance_pct}% or $tolerance_ps ps, $missing in one view only"
  exit 1
}
puts "liberty_check: $corner PASS, all $compared arcs within ${tolerance_pct}% or $tolerance_ps ps"
