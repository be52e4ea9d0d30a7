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
# Written with the constraints' 5 fF on the outputs, each clock-to-output table reads as if that load came on top
# of its own, so the integrator's load would count twice.
if {![regexp -line {^set_load (\S+) \[all_outputs\]\s*$} $constraints -> load]} {
  fail "$sdc(func) has no load line on all outputs"
}
regsub -all -line {^set_load .*\[all_outputs\]\s*$} $constraints {} constraints
set sdc(model) $views_dir/work/${design}_func_model.sdc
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

# Measure the clock-to-output delays at the load
# The writer's output tables missed the netlist's own arrival by up to 57 ps at SS, most on the longest wires to
# the ports. Each table is shifted to the netlist's arrival at the constraints' load, timed without derates as
# the writer times. The SPEF is read again, because a load set after it is timed wrongly.
set_load $load [all_outputs]
unset_timing_derate
read_spef $build_dir/eco_vt.spef
set arrivals [dict create]
foreach port [all_outputs] {
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
      set start [lindex [get_property $end points] 0]
      if {[get_property [$start pin] is_port]} {
        continue
      }
      set key [list [get_full_name $port] [get_name [get_property $end startpoint_clock]] $edge]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      if {![dict exists $arrivals $key] || $arrival > [dict get $arrivals $key]} {
        dict set arrivals $key $arrival
      }
    }
  }
}

# Shift each clock-to-output table
# A timer adds the output pin's own capacitance to the load, so each table is matched to the netlist at the
# constraints' load plus that capacitance.
set lines {}
set shifted 0
set pin ""
set type ""
set table ""
foreach line [split $model "\n"] {
  set text [string trim $line]
  if {[regexp {^pin\("(.+)"\) \{$} $text -> pin]} {
    set related ""
    set type ""
    set pin_cap 0.0
  } elseif {$type eq "" && [regexp {^capacitance : ([0-9.]+);$} $text -> pin_cap]} {
  } elseif {[regexp {^related_pin : "(.+)";$} $text -> related]} {
  } elseif {[regexp {^timing_type : (\S+);$} $text -> type]} {
  } elseif {[regexp {^cell_(rise|fall)\(} $text -> edge]} {
    set table $edge
  } elseif {[regexp {^index_1\("(.*)"\);$} $text -> index]} {
    set index [split [string map {" " ""} $index] ,]
  } elseif {[regexp {^(\s*)values\("(.*)"\);$} $line -> indent values] && $type eq "rising_edge" && $table ne ""} {
    set key [list $pin $related $table]
    if {![dict exists $arrivals $key]} {
      fail "no path from $related to $pin ($table) for the model's table"
    }
    set values [split [string map {" " ""} $values] ,]
    set at [expr {$load + $pin_cap}]
    set i 0
    while {$i < [llength $index] - 2 && $at > [lindex $index [expr {$i + 1}]]} {
      incr i
    }
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    set offset [expr {[dict get $arrivals $key] - ($y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0))}]
    set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $offset}]}] ,]\");"
    set table ""
    incr shifted
  } elseif {$text eq "\}"} {
    set table ""
  }
  lappend lines $line
}
set model [join $lines "\n"]
if {$shifted == 0 || $shifted != [dict size $arrivals]} {
  fail "$shifted clock-to-output tables shifted for [dict size $arrivals] measured arcs"
}
puts "views: $corner clock-to-output tables shifted to the netlist at $load fF"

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
