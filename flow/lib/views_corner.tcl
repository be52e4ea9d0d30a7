# Liberty model and parasitics of one corner

source flow/lib/common.tcl

set corner $::env(CORNER)
set views_dir $::env(VIEWS)
file mkdir $views_dir

# Load the corner alone
# Only this corner's libraries are read, because a session with several corners mixes them into one model.
read_libraries $corner
read_db $build_dir/final/$design.odb
set_parasitics
read_spef $build_dir/eco_vt.spef

# Drop the clocks' driving cell
# The model writer adds the clock port's driving cell delay to every arc, so the clocks enter the model with
# their own slew, and the integrator's clock driver stays out of the model.
set handle [open $sdc(func)]
set constraints [read $handle]
close $handle
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$count != 1} {
  fail "$sdc(func) has $count driving cell lines on all inputs, one expected"
}

# Leave the outputs unloaded
# Each output table is timed below at loads of its own, so the constraints' load is dropped.
if {[regsub -all -line {^set_load .*\[all_outputs\]\s*$} $constraints {} constraints] != 1} {
  fail "$sdc(func) has no single load line on all outputs"
}
set sdc(model) $views_dir/work/${design}_func_model_$corner.sdc
file mkdir [file dirname $sdc(model)]
set handle [open $sdc(model) w]
puts -nonewline $handle $constraints
close $handle
set ::clock_tree_built 1
read_constraints model
puts "views: $corner constraints read from $sdc(model)"

# Write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/work/${design}_$corner.lib
set handle [open $views_dir/work/${design}_$corner.lib]
set model [read $handle]
close $handle

# Look a table up between its points
proc interpolate {xs ys x} {
  set i 0
  while {$i < [llength $xs] - 2 && $x > [lindex $xs [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
  lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Find the output tables
# The writer builds each output table from the driving cell's own table, with the wire of the port's net lumped
# into the load, so the wire's resistance to the integrator's load and the slew that it degrades at the port are
# left out. At SS that made s_araddr[1] (a 3.9 kOhm wire) 128 ps early at the writer's largest load. Each table
# is kept here with the line numbers of its index and its values, which are written again from the netlist.
set lines [split $model "\n"]
set records {}
set pin ""
set type ""
set table ""
set line_number -1
foreach line $lines {
  incr line_number
  set text [string trim $line]
  if {[regexp {^pin\("(.+)"\) \{$} $text -> pin]} {
    set related ""
    set type ""
    set pin_cap($pin) 0.0
  } elseif {$type eq "" && [regexp {^capacitance : ([0-9.]+);$} $text -> capacitance]} {
    set pin_cap($pin) $capacitance
  } elseif {[regexp {^related_pin : "(.+)";$} $text -> related]} {
  } elseif {[regexp {^timing_type : (\S+);$} $text -> type]} {
  } elseif {[regexp {^(cell_rise|cell_fall|rise_transition|fall_transition)\((\S+)\) \{$} $text -> table template]} {
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      set table ""
      continue
    }
    if {$type ni {rising_edge combinational}} {
      fail "the $type arc of $pin is not rebuilt from the netlist"
    }
    if {$template eq "scalar"} {
      fail "the $table table of $pin ($related) has no load index"
    }
    set record [dict create pin $pin related $related type $type table $table]
  } elseif {$table ne "" && [regexp {^index_1\("(.*)"\);$} $text -> index]} {
    dict set record index_line $line_number
    dict set record index [split [string map {" " ""} $index] ,]
  } elseif {$table ne "" && [regexp {^values\("(.*)"\);$} $text]} {
    if {![dict exists $record index]} {
      fail "the $table table of $pin ($related) has values before its index"
    }
    dict set record values_line $line_number
    lappend records $record
    set table ""
  } elseif {$table ne "" && [regexp {^index_[23]\(} $text]} {
    fail "the $table table of $pin ($related) has a second axis, which is not rebuilt"
  } elseif {$text eq "\}"} {
    set table ""
  }
}
if {[llength $records] == 0} {
  fail "the model of $corner has no output tables"
}

# Choose the loads
# A timer adds the output pin's own capacitance to the load, so a table point below it is never used. Each table
# is indexed by that capacitance plus the integrator's load, from none up to the writer's largest load.
set loads [dict create]
foreach record $records {
  foreach point [concat 0 [lrange [dict get $record index] 1 end]] {
    dict lappend loads [dict get $record pin] [format %.4f $point]
  }
}
set passes 0
dict for {pin list} $loads {
  dict set loads $pin [lsort -real -unique $list]
  set passes [expr {max($passes, [llength [dict get $loads $pin]])}]
}

# Time the outputs at each load
# The installed OpenSTA times a load that is set after the parasitics are read without the port's wire, or
# without the load itself, so the SPEF is read again after the loads of each pass. The derates stay off, as the
# writer times without them.
unset_timing_derate
set measured [dict create]
for {set pass 0} {$pass < $passes} {incr pass} {
  dict for {pin list} $loads {
    set_load [lindex $list [expr {min($pass, [llength $list] - 1)}]] [get_ports $pin]
  }
  read_spef $build_dir/eco_vt.spef
  dict for {pin list} $loads {
    set load [lindex $list [expr {min($pass, [llength $list] - 1)}]]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to [get_ports $pin] -path_delay max -group_path_count 1000 -endpoint_path_count 1000]
      if {[llength $ends] == 0} {
        continue
      }
      set port_pin [get_property [lindex [get_property [lindex $ends 0] points] end] pin]
      set slew [get_property $port_pin slew_max_$edge]
      foreach end $ends {
        set start [lindex [get_property $end points] 0]
        if {[get_property [$start pin] is_port]} {
          set related [get_full_name [$start pin]]
          set type combinational
          set delay [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [$start arrival]]}]
        } else {
          set related [get_full_name [lindex [get_property [get_property $end startpoint_clock] sources] 0]]
          set type rising_edge
          set delay [sta::time_sta_ui [$end data_arrival_time]]
        }
        set key [list $pin $related $type $edge $load]
        if {![dict exists $measured $key] || $delay > [lindex [dict get $measured $key] 0]} {
          dict set measured $key [list $delay $slew]
        }
      }
    }
  }
  puts "views: $corner outputs timed at load [expr {$pass + 1}] of $passes"
}

# Write each output table from the netlist
set largest 0.0
set largest_at none
foreach record $records {
  dict with record {}
  set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
  set column [expr {[string match cell_* $table] ? 0 : 1}]
  set points [lmap point [concat 0 [lrange $index 1 end]] {format %.4f $point}]
  set new_index {}
  set new_values {}
  foreach point $points {
    set key [list $pin $related $type $edge $point]
    if {![dict exists $measured $key]} {
      fail "no $edge path from $related to $pin at $point fF for the $table table"
    }
    lappend new_index [format %.5f [expr {$pin_cap($pin) + $point}]]
    lappend new_values [format %.5f [lindex [dict get $measured $key] $column]]
  }

  # Note the largest change from the writer's table
  if {$column == 0} {
    set old_values [split [string map {" " ""} [regsub {^\s*values\("(.*)"\);$} [lindex $lines $values_line] {\1}]] ,]
    foreach x $new_index y $new_values {
      set change [expr {$y - [interpolate $index $old_values $x]}]
      if {abs($change) > abs($largest)} {
        set largest $change
        set largest_at "$pin $table at [format %.2f $x] fF"
      }
    }
  }
  set indent [regsub {\S.*$} [lindex $lines $index_line] ""]
  lset lines $index_line "${indent}index_1(\"[join $new_index ", "]\");"
  lset lines $values_line "${indent}values(\"[join $new_values ,]\");"
}
set model [join $lines "\n"]
puts [format "views: %s %d output tables written from the netlist, largest change from the writer %+.1f ps (%s)" \
  $corner [llength $records] $largest $largest_at]

# Declare the supplies as supply pins
# The model writer lists VDD and VSS as plain inputs, which a top would have to drive. They become pg_pin groups
# on a voltage map at the corner's voltage.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
  fail "the model of $corner has no nominal voltage"
}
set count 0
foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0] {
  incr count [regsub "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $model \
    "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}" model]
  append voltage_map "  voltage_map ($net, $level);\n"
}
if {$count != 2} {
  fail "the model of $corner lists VDD and VSS in an unexpected form"
}
regsub {(\n  nom_voltage[^\n]*\n)} $model "\\1$voltage_map" model

# Give the footprint as the area
# The model writer sums the cells' areas, and the top needs the outline that the macro takes.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.3f [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]]
if {[regsub {\n    area : [0-9.]+ *\n} $model "\n    area : $area;\n" model] != 1} {
  fail "the model of $corner has no area"
}
set handle [open $views_dir/${design}_$corner.lib w]
puts $handle "/* Written by make views */"
puts -nonewline $handle $model
close $handle
puts "views: $corner model written"
