# Liberty model against the macro's own timing

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/mld/setup.tcl
set corner $::env(CORNER)
set model_file $::env(LIBERTY)
set tolerance_pct 3.0
set tolerance_ps 10.0
set started [clock seconds]
puts "liberty_check: $model_file against the final netlist at $corner"

# Stop with a failure
proc fail_check {message} {
  global corner
  puts "liberty_check: $corner FAIL, $message"
  exit 1
}

# Split a list of numbers
proc numbers {text} {
  set values {}
  foreach value [split [string map {" " "" "\t" "" "\"" "" "\\" ""} $text] ,] {
    if {![string is double -strict $value]} {
      fail_check "table entry '$value' is not a number"
    }
    lappend values [expr {double($value)}]
  }
  return $values
}

# Look a table up between its points
proc interpolate {xs ys x} {
  if {[llength $xs] == 1} {
    return [lindex $ys 0]
  }
  set i 0
  while {$i < [llength $xs] - 2 && $x > [lindex $xs [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
  lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Read the model
# Each timing group becomes a dictionary of its pin, related pin, type and tables, and each table keeps its
# template. A line inside a template or a timing group that fits none of the forms below stops the check.
proc read_model {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {\\\n} $text " " text
  set templates [dict create]
  set arcs {}
  set template ""
  set pin ""
  set group ""
  set table ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^lu_table_template\((\S+)\) \{$} $line -> template]} {
      dict set templates $template [dict create]
    } elseif {$template ne "" && [regexp {^(variable_[123]) : (\S+);$} $line -> field variable]} {
      dict set templates $template $field $variable
    } elseif {$template ne "" && [regexp {^(index_[123])\((.*)\);$} $line -> field values]} {
      dict set templates $template $field [numbers $values]
    } elseif {$template ne "" && $line eq "\}"} {
      set template ""
    } elseif {$template ne ""} {
      fail_check "unread line in template $template: $line"
    } elseif {[regexp {^pin\("(.+)"\) \{$} $line -> pin]} {
      set group ""
      set pin_cap 0.0
    } elseif {$pin ne "" && $group eq "" && [regexp {^capacitance : ([0-9.eE+-]+);$} $line -> pin_cap]} {
      continue
    } elseif {$pin ne "" && $line eq "timing() \{"} {
      set group [dict create pin $pin pin_cap $pin_cap related $pin tables [dict create]]
    } elseif {$group ne "" && $table eq "" && [regexp {^related_pin : "(.+)";$} $line -> related]} {
      dict set group related $related
    } elseif {$group ne "" && $table eq "" && [regexp {^timing_type : (\S+);$} $line -> type]} {
      dict set group type $type
    } elseif {$group ne "" && $table eq "" && [regexp {^timing_sense : \S+;$} $line]} {
      continue
    } elseif {$group ne "" && $table eq "" && [regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\((\S+)\) \{$} $line -> table template_name]} {
      if {[dict exists $group tables $table]} {
        fail_check "$pin has two $table tables in one timing group"
      }
      dict set group tables $table [dict create template $template_name]
    } elseif {$group ne "" && $table ne "" && [regexp {^(index_[123]|values)\((.*)\);$} $line -> field values]} {
      dict set group tables $table $field [numbers $values]
    } elseif {$group ne "" && $table ne "" && $line eq "\}"} {
      set table ""
    } elseif {$group ne "" && $line eq "\}"} {
      if {![dict exists $group type]} {
        fail_check "a timing group of $pin has no timing type"
      }
      lappend arcs $group
      set group ""
    } elseif {$group ne "" && $line ne ""} {
      fail_check "unread line in a timing group of $pin: $line"
    }
  }
  return [list $templates $arcs]
}

lassign [read_model $model_file] templates model_arcs
puts "liberty_check: [llength $model_arcs] timing groups and [dict size $templates] table templates read"

# List the points of every table
# A point is its conditions and the model's value there. A load below the pin's own capacitance cannot occur,
# because a timer adds that capacitance to the net, so such points give way to one point at the unloaded pin,
# where the table is looked up between its points as a timer would.
set axis_names {total_output_net_capacitance load input_net_transition slew constrained_pin_transition slew}
set unreachable 0
set table_count 0
set points {}
foreach arc $model_arcs {
  dict with arc {}
  dict for {table body} $tables {
    incr table_count
    if {![dict exists $body values]} {
      fail_check "the $table table of $pin ($related, $type) has no values"
    }
    set values [dict get $body values]
    set template_name [dict get $body template]
    set axes {}
    set indices {}
    if {$template_name ne "scalar"} {
      if {![dict exists $templates $template_name]} {
        fail_check "the $table table of $pin uses template $template_name, which the model does not define"
      }
      set template [dict get $templates $template_name]
      foreach n {1 2 3} {
        if {![dict exists $template variable_$n]} {
          continue
        }
        set variable [dict get $template variable_$n]
        if {![dict exists $axis_names $variable]} {
          fail_check "the $table table of $pin is indexed by $variable, which the check cannot set"
        }
        lappend axes [dict get $axis_names $variable]
        if {[dict exists $body index_$n]} {
          lappend indices [dict get $body index_$n]
        } elseif {[dict exists $template index_$n]} {
          lappend indices [dict get $template index_$n]
        } else {
          fail_check "the $table table of $pin has no index_$n"
        }
      }
    }
    if {[llength $axes] > 2 || [llength [lsearch -all $axes load]] > 1 || [llength [lsearch -all $axes slew]] > 1} {
      fail_check "the $table table of $pin has axes [join $axes], which the check does not compare"
    }
    set size 1
    foreach index $indices {
      set size [expr {$size * [llength $index]}]
    }
    if {[llength $values] != $size} {
      fail_check "the $table table of $pin has [llength $values] values for $size index points"
    }

    # Split the table into rows along the load
    # Liberty lists the values along the second axis, so a table with the load first is read by columns.
    set row_axis [lindex $axes end]
    if {[llength $axes] == 0} {
      set rows [list [list {} {} $values]]
    } elseif {[llength $axes] == 1} {
      set rows [list [list {} [lindex $indices 0] $values]]
    } else {
      lassign $indices first_index second_index
      set rows {}
      set width [llength $second_index]
      if {[lindex $axes 0] eq "load"} {
        set row_axis load
        for {set j 0} {$j < $width} {incr j} {
          set column {}
          for {set i 0} {$i < [llength $first_index]} {incr i} {
            lappend column [lindex $values [expr {$i * $width + $j}]]
          }
          lappend rows [list [list [lindex $axes 1] [lindex $second_index $j]] $first_index $column]
        }
      } else {
        set i 0
        foreach first $first_index {
          lappend rows [list [list [lindex $axes 0] $first] $second_index [lrange $values [expr {$i * $width}] [expr {($i + 1) * $width - 1}]]]
          incr i
        }
      }
    }
    foreach row $rows {
      lassign $row fixed xs ys
      if {[llength $xs] == 0} {
        lappend points [list $pin $related $type $table $fixed [lindex $ys 0]]
        continue
      }
      set below 0
      foreach x $xs y $ys {
        set conditions $fixed
        if {$row_axis eq "load"} {
          if {$x < $pin_cap} {
            incr below
            continue
          }
          set x [expr {$x - $pin_cap}]
        }
        dict set conditions $row_axis $x
        lappend points [list $pin $related $type $table $conditions $y]
      }
      if {$below > 0} {
        incr unreachable $below
        set conditions $fixed
        dict set conditions load 0.0
        lappend points [list $pin $related $type $table $conditions [interpolate $xs $ys $pin_cap]]
      }
    }
  }
}
puts "liberty_check: $table_count tables with [llength $points] points, $unreachable points below their pin's own capacitance"

# Gather the conditions to set
# Every output takes each of its loads in turn, one pass a load, and every input each of its slews.
set loads [dict create]
set slews [dict create]
set crossed 0
foreach point $points {
  lassign $point pin related type table conditions
  if {[dict exists $conditions load] && [dict exists $conditions slew]} {
    set crossed 1
  }
  if {[dict exists $conditions load]} {
    dict lappend loads $pin [format %.4f [dict get $conditions load]]
  }
  if {[dict exists $conditions slew]} {
    set slew_pin [expr {$type eq "combinational" ? $related : $pin}]
    dict lappend slews $slew_pin [format %.4f [dict get $conditions slew]]
  }
}
set load_passes 1
dict for {pin list} $loads {
  dict set loads $pin [lsort -real -unique $list]
  set load_passes [expr {max($load_passes, [llength [dict get $loads $pin]])}]
}
set slew_passes 1
dict for {pin list} $slews {
  dict set slews $pin [lsort -real -unique $list]
  set slew_passes [expr {max($slew_passes, [llength [dict get $slews $pin]])}]
}
puts "liberty_check: [dict size $loads] outputs in $load_passes load passes, [dict size $slews] inputs in $slew_passes slew passes"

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
puts "liberty_check: netlist read"

# Time at the model's conditions
# The clocks lose their driving cell as they do for the model, the outputs lose the constraints' load, which
# each pass sets instead, and the derates are removed, because the model holds nominal arcs and the integrator
# applies the derates of the top.
set handle [open $root/constraints/${design}_func.sdc]
set constraints [read $handle]
close $handle
if {[regexp -all -line {^set_driving_cell .*\[all_inputs\]\s*$} $constraints] != 1 ||
    ![regexp -line {^set_driving_cell (.*) \[all_inputs\]\s*$} $constraints -> drive]} {
  fail_check "the functional constraints have no single driving cell line"
}
regsub -all -line {^set_driving_cell .*\[all_inputs\]\s*$} $constraints {} constraints
if {[regsub -all -line {^set_load .*\[all_outputs\]\s*$} $constraints {} constraints] != 1} {
  fail_check "the functional constraints have no single load line on all outputs"
}
set handle [file tempfile model_sdc]
puts -nonewline $handle $constraints
close $handle
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
unset_timing_derate

# Drive the inputs without a slew axis
# A driving cell overrides set_input_transition on the same port, so the inputs that take their slews from
# the model's tables get no driving cell.
set driven {}
foreach port [all_inputs -no_clocks] {
  if {![dict exists $slews [get_full_name $port]]} {
    lappend driven $port
  }
}
if {[llength $driven] > 0} {
  set_driving_cell {*}$drive $driven
}
puts "liberty_check: constraints read with the clocks undriven and no derates"

# Convert to ps
proc ps {time} {
  return [sta::time_sta_ui $time]
}

# Keep the latest or the earliest figure
proc keep {name key figure side} {
  upvar $name measured
  if {![dict exists $measured $key] || ($side eq "max" ? $figure > [dict get $measured $key] : $figure < [dict get $measured $key])} {
    dict set measured $key $figure
  }
}

# Set the pass's loads and slews
# The installed OpenSTA times a load that is set after the parasitics are read without the port's wire, or
# without the load itself, so the SPEF is read again after the loads.
proc set_conditions {load_pass slew_pass} {
  global loads slews
  set pass [dict create]
  dict for {pin list} $loads {
    set load [lindex $list [expr {min($load_pass, [llength $list] - 1)}]]
    set_load $load [get_ports $pin]
    dict set pass $pin $load
  }
  dict for {pin list} $slews {
    set slew [lindex $list [expr {min($slew_pass, [llength $list] - 1)}]]
    set_input_transition $slew [get_ports $pin]
    dict set pass $pin $slew
  }
  read_spef $::env(SPEF)
  return $pass
}

# Measure the inputs
# A setup figure is the data delay from the port to the register plus its setup time less the clock's insertion
# delay there, and a hold figure the reverse. The port's own arrival includes its driver, which stays out.
proc measure_inputs {pass name} {
  upvar $name measured
  set inputs [all_inputs -no_clocks]
  set done 0
  foreach port $inputs {
    set pin [get_full_name $port]
    set slew [expr {[dict exists $pass $pin] ? [dict get $pass $pin] : "-"}]
    foreach edge {rise fall} {
      foreach {side type} {max setup_rising min hold_rising} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
          if {![$end is_check] && ![$end is_gated_clock]} {
            continue
          }
          if {[[$end target_clk_edge] transition] ne "^"} {
            fail_check "$pin reaches a register on a falling clock edge, which the check does not model"
          }
          set clock [get_name [$end target_clk]]
          set path_points [get_property $end points]
          set inside [expr {[ps [$end data_arrival_time]] - [ps [[lindex $path_points 0] arrival]]}]
          set clock_delay [ps [$end target_clk_delay]]
          if {$side eq "max"} {
            set figure [expr {$inside + [ps [$end margin]] - $clock_delay}]
          } else {
            set figure [expr {$clock_delay + [ps [$end margin]] - $inside}]
          }
          keep measured [list $pin $clock $type constraint $edge - $slew] $figure max
        }
      }
    }
    if {[incr done] % 100 == 0} {
      puts "liberty_check: $done of [llength $inputs] inputs measured"
    }
  }
}

# Measure the outputs
# A clock-to-output figure is the arrival at the port after the launching edge, the latest and the earliest, and
# a path from an input port is a combinational arc, measured from the port. The transition is the slew at the
# port on the latest path.
proc measure_outputs {pass name} {
  upvar $name measured
  foreach port [all_outputs] {
    set pin [get_full_name $port]
    set load [expr {[dict exists $pass $pin] ? [dict get $pass $pin] : "-"}]
    foreach edge {rise fall} {
      foreach {side kind} {max delay min earliest} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1000]
        if {[llength $ends] == 0} {
          continue
        }
        set port_pin [get_property [lindex [get_property [lindex $ends 0] points] end] pin]
        set slew [get_property $port_pin slew_max_$edge]
        foreach end $ends {
          set start [lindex [get_property $end points] 0]
          set start_pin [get_property $start pin]
          if {[get_property $start_pin is_port]} {
            set related [get_full_name $start_pin]
            set type combinational
            set figure [expr {[ps [$end data_arrival_time]] - [ps [$start arrival]]}]
            set input_slew [expr {[dict exists $pass $related] ? [dict get $pass $related] : "-"}]
          } else {
            set related [get_full_name [lindex [get_property [get_property $end startpoint_clock] sources] 0]]
            set type rising_edge
            set figure [ps [$end data_arrival_time]]
            set input_slew -
          }
          if {$side eq "max"} {
            keep measured [list $pin $related $type delay $edge $load $input_slew] $figure max
            keep measured [list $pin $related $type transition $edge $load $input_slew] $slew max
          } else {
            keep measured [list $pin $related $type earliest $edge $load $input_slew] $figure min
          }
        }
      }
    }
  }
}

# Measure the clock insertion delays
# The latencies come from the report, the same figures that the model writer takes.
proc measure_clocks {name} {
  upvar $name measured
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    tee -quiet -variable report [list report_clock_latency -clock $clock_name -include_internal_latency -digits 4]
    set found 0
    set edge ""
    foreach line [split $report "\n"] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> edge]} {
        continue
      }
      if {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> earliest latest]} {
        keep measured [list $port $port min_clock_tree_path delay $edge - -] $earliest min
        keep measured [list $port $port max_clock_tree_path delay $edge - -] $latest max
        set edge ""
        incr found
      }
    }
    if {$found != 2} {
      puts $report
      fail_check "the latency report of $clock_name gave $found of its rise and fall lines"
    }
  }
}

# Measure pass by pass
# Loads and slews are crossed only where a table has both axes, since a slew on an input does not reach an arc
# launched by a clock.
set measured [dict create]
set pass_count [expr {$crossed ? $slew_passes * $load_passes : $load_passes + $slew_passes - 1}]
set done 0
for {set slew_pass 0} {$slew_pass < $slew_passes} {incr slew_pass} {
  for {set load_pass 0} {$load_pass < $load_passes} {incr load_pass} {
    if {$slew_pass > 0 && $load_pass > 0 && !$crossed} {
      break
    }
    set pass [set_conditions $load_pass $slew_pass]
    if {$load_pass == 0} {
      measure_inputs $pass measured
    }
    if {$load_pass == 0 && $slew_pass == 0} {
      measure_clocks measured
    }
    if {$slew_pass == 0 || $crossed} {
      measure_outputs $pass measured
    }
    puts "liberty_check: pass [incr done] of $pass_count measured, [expr {[clock seconds] - $started}] s"
  }
}
puts "liberty_check: [dict size $measured] figures measured on the netlist"

# Compare every point
# A figure is found by its pin, related pin, type, kind, edge, load and input slew. A timer reads the same
# clock-to-output table for setup and for hold, so each delay point is held to both the latest and the earliest
# arrival.
set table_kinds {
  cell_rise {delay rise} cell_fall {delay fall} rise_transition {transition rise} fall_transition {transition fall}
  rise_constraint {constraint rise} fall_constraint {constraint fall}
}
set worst [dict create]
set largest [dict create]
set failed 0
set missing 0
set used [dict create]
foreach point $points {
  lassign $point pin related type table conditions model
  lassign [dict get $table_kinds $table] kind edge
  set load [expr {[dict exists $conditions load] ? [format %.4f [dict get $conditions load]] : "-"}]
  set slew [expr {[dict exists $conditions slew] ? [format %.4f [dict get $conditions slew]] : "-"}]
  set kinds [expr {$kind eq "delay" && $type in {rising_edge combinational} ? {delay earliest} : $kind}]
  foreach kind $kinds {
    set key [list $pin $related $type $kind $edge $load $slew]
    set group [list $pin $related $type $table $kind]
    if {![dict exists $measured $key]} {
      puts [format "%-16s %-10s %-19s %-15s %-8s load %-8s slew %-8s FAIL, no such path in the netlist" $pin $related $type $table $kind $load $slew]
      incr missing
      continue
    }
    dict set used [lrange $key 0 4] 1
    set netlist [dict get $measured $key]
    set difference [expr {$model - $netlist}]
    set allowed [expr {max($tolerance_ps, $tolerance_pct / 100.0 * abs($netlist))}]
    set excess [expr {abs($difference) - $allowed}]
    if {![dict exists $worst $group] || $excess > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $excess $load $slew $model $netlist $difference $allowed]
    }
    set class [list $type $kind]
    if {![dict exists $largest $class] || abs($difference) > abs([lindex [dict get $largest $class] 4])} {
      dict set largest $class [list $pin $table $load $slew $difference]
    }
  }
}

# Find arcs that the model lacks
foreach key [dict keys $measured] {
  if {![dict exists $used [lrange $key 0 4]]} {
    lassign $key pin related type kind edge
    puts [format "%-16s %-10s %-19s %-15s FAIL, missing from the model" $pin $related $type "$kind $edge"]
    dict set used [lrange $key 0 4] 1
    incr missing
  }
}

# Report the worst point of each table
puts [format "%-16s %-10s %-19s %-15s %-10s %9s %8s %9s %9s %8s" pin related type table kind "load fF" "slew ps" "model ps" \
  "netlist" "diff ps"]
foreach group [lsort -dictionary [dict keys $worst]] {
  lassign $group pin related type table kind
  lassign [dict get $worst $group] excess load slew model netlist difference allowed
  set class [list $type $kind]
  dict incr table_counts $class
  dict incr failures $class 0
  set verdict ""
  if {$excess > 0} {
    set verdict [format " FAIL, over %.1f ps" $allowed]
    dict incr failures $class
    incr failed
  }
  puts [format "%-16s %-10s %-19s %-15s %-10s %9s %8s %9.1f %9.1f %8.1f%s" $pin $related $type $table $kind $load $slew \
    $model $netlist $difference $verdict]
}

# Summarize by arc type
# The load is the one on the pin beyond its own capacitance.
puts "liberty_check: largest difference of each arc type at $corner"
puts [format "%-19s %-10s %6s %6s %-16s %-15s %9s %8s %8s" type kind tables failed pin table "load fF" "slew ps" "diff ps"]
foreach class [lsort [dict keys $largest]] {
  lassign [dict get $largest $class] pin table load slew difference
  puts [format "%-19s %-10s %6d %6d %-16s %-15s %9s %8s %8.1f" {*}$class [dict get $table_counts $class] \
    [dict get $failures $class] $pin $table $load $slew $difference]
}
set compared [dict size $worst]
if {$compared == 0} {
  fail_check "no table compared"
}
puts "liberty_check: [expr {[clock seconds] - $started}] s"
if {$failed > 0 || $missing > 0} {
  fail_check "$failed of $compared table comparisons outside ${tolerance_pct}% or $tolerance_ps ps at some point, $missing arcs or points in one view only"
}
puts "liberty_check: $corner PASS, all [llength $points] points of $table_count tables within ${tolerance_pct}% or $tolerance_ps ps"
