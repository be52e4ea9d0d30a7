# Column of four abutted instances

set corner $::env(CORNER)
set liberty_file $::env(LIBERTY)
set pin_order $::env(PIN_ORDER)
set abstract_file $::env(ABSTRACT_LEF)
set constraints_file $::env(SDC)
set out_dir $::env(OUT)
set count 4
file mkdir $out_dir
puts "column_check: $count instances at $corner from $liberty_file"

proc fail {message} {
  puts "column_check: FAIL, $message"
  exit 1
}

# Read the outline
set handle [open $abstract_file]
set abstract [read $handle]
close $handle
if {[regexp -all {\n\s*MACRO\s} $abstract] != 1 || ![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $abstract -> width height]} {
  fail "$abstract_file does not hold exactly one macro with a size"
}
puts [format "column_check: outline %.3f x %.3f um, so the column pitch is %.3f um" $width $height $height]

# Read the north and south pins
set handle [open $pin_order]
set lines [split [read $handle] "\n"]
close $handle
set north {}
set south {}
foreach line $lines {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[llength $line] != 7 || [lindex $line 0] ni {west east north south}} {
    fail "unread line in $pin_order: $line"
  }
  lassign $line edge order name layer x y
  if {$edge eq "north"} {
    dict set north $name [list $layer $x $y]
  } elseif {$edge eq "south"} {
    dict set south $name [list $layer $x $y]
  }
}
puts "column_check: [dict size $north] north and [dict size $south] south pins in $pin_order"

# Pair every north pin with its south twin
# Abutted pins meet edge to edge, so a twin must sit at the same x on the same layer, as far inside its edge.
set pairs {}
foreach name [dict keys $north] {
  if {![regexp {^n_(.+)$} $name -> signal]} {
    fail "north pin $name is not an n_ pin"
  }
  if {![dict exists $south s_$signal]} {
    fail "north pin $name has no s_$signal on the south edge"
  }
  lassign [dict get $north $name] north_layer north_x north_y
  lassign [dict get $south s_$signal] south_layer south_x south_y
  if {$north_layer ne $south_layer || abs($north_x - $south_x) > 0.0005 || abs($north_y + $south_y - $height) > 0.0005} {
    fail "$name ($north_layer at $north_x $north_y um) does not meet s_$signal ($south_layer at $south_x $south_y um)"
  }
  lappend pairs $signal
}
if {[llength $pairs] == 0 || [llength $pairs] != [dict size $south]} {
  fail "[llength $pairs] pairs for [dict size $south] south pins"
}
puts "column_check: [llength $pairs] n_ and s_ pairs meet across each boundary"

# Read the model
read_liberty $liberty_file
set cells [get_lib_cells -quiet */mld]
if {[llength $cells] != 1} {
  fail "$liberty_file holds no single cell mld"
}
set library [get_name [get_property [lindex $cells 0] library]]
set direction [dict create]
foreach lib_pin [get_lib_pins $library/mld/*] {
  dict set direction [get_name $lib_pin] [get_property $lib_pin direction]
}
foreach clock {clk cfg_clk} {
  if {![dict exists $direction $clock]} {
    fail "the model has no pin $clock"
  }
}

# Sort the pairs by the direction of travel
# The interrupt chain is kept apart from the southbound AXI signals, so that its worst path shows on its own.
set southward 0
set northward 0
foreach signal $pairs {
  foreach pin "n_$signal s_$signal" {
    if {![dict exists $direction $pin]} {
      fail "the model has no pin $pin"
    }
  }
  set upper [dict get $direction s_$signal]
  set lower [dict get $direction n_$signal]
  if {$upper eq "output" && $lower eq "input"} {
    set heading($signal) [expr {$signal eq "irq" ? "interrupt" : "southward"}]
    incr southward
  } elseif {$upper eq "input" && $lower eq "output"} {
    set heading($signal) northward
    incr northward
  } else {
    fail "s_$signal is $upper and n_$signal is $lower"
  }
}
puts "column_check: $southward signals cross each boundary southward (interrupt included) and $northward northward"

# Group the pins into ports
set ports [dict create]
foreach signal $pairs {
  if {[regexp {^(.+)\[([0-9]+)\]$} $signal -> base bit]} {
    dict lappend ports $base $bit
  } else {
    dict set ports $signal {}
  }
}
dict for {base bits} $ports {
  set bit 0
  foreach index [lsort -integer $bits] {
    if {$index != $bit} {
      fail "the bits of $base are not numbered from 0 without a gap"
    }
    incr bit
  }
}

# Write the column netlist
# Instance k's s_ pins and instance k + 1's n_ pins share one net named after both, with no wire between them.
proc range_of {bits} {
  return [expr {[llength $bits] ? "\[[expr {[llength $bits] - 1}]:0\] " : ""}]
}
set netlist $out_dir/column_$corner.v
set handle [open $netlist w]
set top_ports {clk cfg_clk}
dict for {base bits} $ports {
  lappend top_ports n_$base s_$base
}
puts $handle "module mld_column ([join $top_ports {, }]);"
puts $handle "  input clk;"
puts $handle "  input cfg_clk;"
dict for {base bits} $ports {
  set probe [expr {[llength $bits] ? "$base\[0\]" : $base}]
  puts $handle "  [dict get $direction n_$probe] [range_of $bits]n_$base;"
  puts $handle "  [dict get $direction s_$probe] [range_of $bits]s_$base;"
}
for {set k 0} {$k < $count - 1} {incr k} {
  dict for {base bits} $ports {
    puts $handle "  wire [range_of $bits]u${k}_u[expr {$k + 1}]_$base;"
  }
}
for {set k 0} {$k < $count} {incr k} {
  set connections {".clk(clk)" ".cfg_clk(cfg_clk)"}
  dict for {base bits} $ports {
    set above [expr {$k == 0 ? "n_$base" : "u[expr {$k - 1}]_u${k}_$base"}]
    set below [expr {$k == $count - 1 ? "s_$base" : "u${k}_u[expr {$k + 1}]_$base"}]
    lappend connections ".n_$base\($above\)" ".s_$base\($below\)"
  }
  puts $handle "  mld u$k ([join $connections {, }]);"
}
puts $handle "endmodule"
close $handle
read_verilog $netlist
link_design mld_column
puts "column_check: linked $netlist"

# Read the clocks from the constraints
set handle [open $constraints_file]
set constraints [read $handle]
close $handle
foreach clock {clk cfg_clk} {
  if {[regexp -all -line "^create_clock -name $clock -period (\[0-9.\]+) " $constraints] != 1} {
    fail "$constraints_file has no single create_clock for $clock"
  }
  regexp -line "^create_clock -name $clock -period (\[0-9.\]+) " $constraints -> period($clock)
  foreach side {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$side (\[0-9.\]+) $clock\\s*$" $constraints -> uncertainty($clock,$side)]} {
      fail "$constraints_file has no $side uncertainty for $clock"
    }
  }
}
set derates [regexp -all -inline -line {^set_timing_derate (-cell_delay |-net_delay )?-(early|late) ([0-9.]+)\s*$} $constraints]
if {[llength $derates] == 0} {
  fail "$constraints_file has no derate on the whole design"
}

# Set the clocks
# The model's arcs run from its clock pin and hold the macro's own clock insertion, so the top adds none. The clocks
# are propagated over the top's bare nets, which have no delay, and every instance sees the same edge at its clock
# pin. With ideal clocks OpenSTA would take the model's clock tree delay out of each arc again, the latest insertion
# on one side of a path and the earliest on the other, and so read the spread of the insertion as extra slack.
foreach clock {clk cfg_clk} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
  set_clock_uncertainty -setup $uncertainty($clock,setup) [get_clocks $clock]
  set_clock_uncertainty -hold $uncertainty($clock,hold) [get_clocks $clock]
  puts [format "column_check: %s at %.2f ps, uncertainty %.1f ps setup and %.1f ps hold" $clock $period($clock) \
    $uncertainty($clock,setup) $uncertainty($clock,hold)]
}
foreach {line type side factor} $derates {
  set_timing_derate {*}[string trim $type] -$side $factor
}
puts "column_check: derates [join [lmap {line type side factor} $derates {format %s%s\ %s $type $side $factor}] {, }]"

# Time every link endpoint
# The abutted pins meet with no wire between them, so no parasitics are read, and each driver sees only the load
# pin's capacitance. The endpoint is the receiving pin, and its path must come from the neighbour's twin pin.
set results {}
set missing {}
set timed 0
set boundaries {}
for {set k 0} {$k < $count - 1} {incr k} {
  set upper u$k
  set lower u[expr {$k + 1}]
  lappend boundaries "$upper-$lower"
  foreach signal $pairs {
    if {$heading($signal) eq "northward"} {
      set from $lower/n_$signal
      set to $upper/s_$signal
    } else {
      set from $upper/s_$signal
      set to $lower/n_$signal
    }
    set complete 1
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -to [get_pins $to] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set found 0
      foreach end $ends {
        set through [lmap point [get_property $end points] {get_full_name [$point pin]}]
        if {[$end is_check] && [lsearch -exact $through $from] >= 0 &&
            [get_name [get_property $end startpoint_clock]] eq "cfg_clk" && [get_name [$end target_clk]] eq "cfg_clk"} {
          lappend results [list "$upper-$lower" $heading($signal) $check [sta::time_sta_ui [$end slack]] $to]
          set found 1
        }
      }
      if {!$found} {
        lappend missing "$to ($check)"
        set complete 0
      }
    }
    incr timed $complete
  }
}
set expected [expr {($count - 1) * [llength $pairs]}]
puts "column_check: $timed of $expected link endpoints timed for setup and hold"

# Write every endpoint's slack
set table [open $out_dir/column_$corner.txt w]
puts $table [format "%-8s %-10s %-6s %10s  %s" boundary heading check "slack ps" endpoint]
foreach row [lsort -index 4 [lsort -index 2 $results]] {
  lassign $row boundary way check slack to
  puts $table [format "%-8s %-10s %-6s %10.1f  %s" $boundary $way $check $slack $to]
}
close $table

# Report the worst path of each boundary and direction
puts [format "%-2s %-8s %-10s %-6s %9s %10s  %s" $corner boundary heading check endpoints "slack ps" "worst endpoint"]
set failed 0
foreach boundary [concat $boundaries column] {
  foreach way {southward northward interrupt} {
    foreach check {setup hold} {
      set rows [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $results $way] $check]
      if {$boundary ne "column"} {
        set rows [lsearch -all -inline -index 0 $rows $boundary]
      }
      if {[llength $rows] == 0} {
        puts [format "%-2s %-8s %-10s %-6s %9d %10s" $corner $boundary $way $check 0 none]
        set failed 1
        continue
      }
      lassign [lindex [lsort -real -index 3 $rows] 0] - - - slack to
      puts [format "%-2s %-8s %-10s %-6s %9d %+10.1f  %s" $corner $boundary $way $check [llength $rows] $slack $to]
      if {$slack < 0} {
        set failed 1
      }
    }
  }
}

# Show the worst setup and hold paths in full
foreach {side check} {max setup min hold} {
  set rows [lsearch -all -inline -index 2 $results $check]
  if {[llength $rows]} {
    set to [lindex [lsort -real -index 3 $rows] 0 4]
    report_checks -to [get_pins $to] -path_delay $side -format full -digits 1
  }
}

# Judge
if {[llength $missing]} {
  puts "column_check: no timed path to [llength $missing] link endpoints: [lrange $missing 0 9]"
  fail "$timed of $expected link endpoints timed at $corner"
}
if {$timed != $expected || [llength $results] != 2 * $expected} {
  fail "$timed of $expected link endpoints timed at $corner, [llength $results] checks"
}
set worst_setup [lindex [lsort -real -index 3 [lsearch -all -inline -index 2 $results setup]] 0 3]
set worst_hold [lindex [lsort -real -index 3 [lsearch -all -inline -index 2 $results hold]] 0 3]
if {$failed} {
  fail [format "negative or missing slack at %s, worst setup %+.1f ps and hold %+.1f ps" $corner $worst_setup $worst_hold]
}
puts [format "column_check: the worst link takes %.1f ps from the edge at its clock pin to the setup of the neighbour" \
  [expr {$period(cfg_clk) - $uncertainty(cfg_clk,setup) - $worst_setup}]]
puts [format "column_check: PASS at %s, %d of %d link endpoints timed, worst setup %+.1f ps, worst hold %+.1f ps" \
  $corner $timed $expected $worst_setup $worst_hold]
