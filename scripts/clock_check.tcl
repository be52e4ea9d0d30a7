# Clock insertion, skew and slew

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set insertion_limit_ps 350
set skew_limit_ps 80
foreach {name variable} {CLOCK_INSERTION_LIMIT_PS insertion_limit_ps CLOCK_SKEW_LIMIT_PS skew_limit_ps} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "clock_check: FAIL, no database (set DATABASE)"
  exit 1
}
set report_dir [file dirname [file normalize $::env(DATABASE)]]/clock_check
file mkdir $report_dir

# Run one session for each corner and mode
# A session holds one corner's libraries only, as sign-off does, so every arrival belongs to that corner.
if {![info exists ::env(CLOCK_CHECK_CORNER)]} {
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set runs {}
  foreach corner {SS TT FF} {
    foreach mode {func shift} {
      set result $report_dir/${mode}_$corner.txt
      file delete $result
      puts "clock_check: starting $mode at $corner"
      set pid [exec env CLOCK_CHECK_CORNER=$corner CLOCK_CHECK_MODE=$mode \
        openroad -no_init -no_splash -threads [expr {max(1, $threads / 4)}] -exit $script \
        > $report_dir/${mode}_$corner.log 2>@1 &]
      lappend runs $pid $mode $corner $result
    }
  }

  # Wait for every session
  # Tcl never reaps a background child, so a finished session stays as a zombie until this script exits.
  foreach {pid mode corner result} $runs {
    while {![catch {open /proc/$pid/stat} handle]} {
      set state [lindex [read $handle] 2]
      close $handle
      if {$state eq "Z"} {
        break
      }
      after 2000
    }
  }

  # Collect the results
  # A session that wrote no result could not measure, and counts as a failure.
  set failed 0
  foreach {pid mode corner result} $runs {
    if {![file exists $result]} {
      puts "clock_check: $mode $corner FAIL, no result (see $report_dir/${mode}_$corner.log)"
      incr failed
      continue
    }
    set handle [open $result]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    foreach line $lines {
      puts "clock_check: $line"
      if {[string match "*FAIL*" $line]} {
        incr failed
      }
    }
    if {[lindex $lines end] ne "$mode $corner done"} {
      puts "clock_check: $mode $corner FAIL, result incomplete"
      incr failed
    }
  }
  if {$failed > 0} {
    puts "clock_check: FAIL ($failed items)"
    exit 1
  }
  puts "clock_check: PASS"
  exit 0
}

# One corner and mode
set result_lines {}
suppress_message STA 1212

proc record {line} {
  global result_lines
  lappend result_lines $line
  puts "clock_check: $line"
}

# Read this corner's libraries
# The kit ships the SIMPLE RVT FF library twice, under two dates, so each family is read once.
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source $root/flow/mld/setup.tcl
set corner $::env(CLOCK_CHECK_CORNER)
set mode $::env(CLOCK_CHECK_MODE)
set families {}
foreach file $liberty($corner) {
  set family [regsub {_nldm_.*|\.lib.*} [file tail $file] ""]
  if {$family ni $families} {
    lappend families $family
    read_liberty $file
  }
}
read_db $::env(DATABASE)

# Read the mode's constraints after the tree
# set_max_transition is wrapped so that a limit on clock paths is seen as the SDC states it.
set clock_slew_limit {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limit
  if {[lsearch -exact $args -clock_path] >= 0} {
    set values [lsearch -all -inline -not -regexp $args {^-}]
    set clock_slew_limit [lindex $values 0]
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $root/constraints/mld_$mode.sdc
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# Release the clock gates in shift mode
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which would leave every gated register
# without a clock. The gates' clock path is the same with the enable free, so the case analysis on test_mode is removed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Parasitics
# A given SPEF wins, a routed database is extracted, and a placed one is estimated with clock wires on M5.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF_DIR)] && [file exists $::env(SPEF_DIR)/$corner.spef]} {
  read_spef $::env(SPEF_DIR)/$corner.spef
  set parasitics "spef $::env(SPEF_DIR)/$corner.spef"
} elseif {$routed} {

  # Extract and read back
  # The timer only sees extracted parasitics through a SPEF, so they make a round trip through one.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/${mode}_$corner.spef
  read_spef $report_dir/${mode}_$corner.spef
  set parasitics "extracted"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}
record "$mode $corner parasitics $parasitics"
sta::find_timing_cmd 1

# Walk each clock's tree from its port
# Buffers, inverters and clock gates are passed through, and every pin on the way is kept for the slew check.
# A load pin that clocks a register or a macro is a sink.
proc arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

array set found_sink {}
foreach clock {clk cfg_clk} {
  set port [get_ports $clock]
  set tree_pins($clock) [list $port]
  set sinks($clock) {}
  set nets [get_nets [[[$block findBTerm $clock] getNet] getName]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[get_full_name $net] in $seen} {
      continue
    }
    lappend seen [get_full_name $net]
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend tree_pins($clock) $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin is_register_clock]} {
        lappend sinks($clock) $pin
        set found_sink([get_full_name $pin]) $clock
        continue
      }
      set cell [get_cells -of_objects $pin]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach net [get_nets -quiet -of_objects $output] {
          if {$net ne "NULL"} {
            lappend nets $net
          }
        }
      }
    }
  }
}

# Check that every register and macro hangs on a clock tree
set orphans 0
foreach pin [all_registers -clock_pins] {
  if {![info exists found_sink([get_full_name $pin])]} {
    if {$orphans < 10} {
      record "$mode $corner FAIL, [get_full_name $pin] is on no clock tree"
    }
    incr orphans
  }
}
if {$orphans > 0} {
  record "$mode $corner FAIL, $orphans register clock pins are on no clock tree"
}

# Measure insertion and skew
# Insertion counts from the clock pin, so the driving cell that the SDC puts before it is left out. Both figures use
# the late arrival of the rising edge.
set all_arrivals {}
foreach clock {clk cfg_clk} {
  set count [llength $sinks($clock)]
  if {$count == 0} {
    record "$mode $corner $clock FAIL, no sinks found"
    continue
  }
  set source [arrival_ps [sta::find_pin $clock]]
  if {$source eq ""} {
    set source 0.0
  }
  set arrivals {}
  set missing 0
  foreach pin $sinks($clock) {
    set arrival [arrival_ps $pin]
    if {$arrival eq ""} {
      incr missing
      continue
    }
    lappend arrivals [list [expr {$arrival - $source}] [get_full_name $pin]]
  }
  if {$missing > 0} {
    record "$mode $corner $clock FAIL, $missing of $count sinks have no arrival"
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set sum 0.0
  foreach item $arrivals {
    set sum [expr {$sum + [lindex $item 0]}]
    lappend all_arrivals [lindex $item 0]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set verdict [expr {$insertion <= $insertion_limit_ps && $skew <= $skew_limit_ps ? "PASS" : "FAIL"}]
  record [format "%s %s %-7s sinks %5d  insertion min %6.1f mean %6.1f max %6.1f ps (limit %s)  skew %5.1f ps (limit %s)  %s" \
    $mode $corner $clock [llength $arrivals] [lindex $earliest 0] $mean $insertion $insertion_limit_ps \
    $skew $skew_limit_ps $verdict]
  record "$mode $corner $clock earliest [lindex $earliest 1], latest [lindex $latest 1]"
  set mean_arrival($clock) $mean
}

# Report the balance between the clocks
if {[info exists mean_arrival(clk)] && [info exists mean_arrival(cfg_clk)]} {
  set all_arrivals [lsort -real $all_arrivals]
  record [format "%s %s both clocks: mean offset %.1f ps, spread %.1f ps" $mode $corner \
    [expr {$mean_arrival(cfg_clk) - $mean_arrival(clk)}] [expr {[lindex $all_arrivals end] - [lindex $all_arrivals 0]}]]
}

# Check the slew on clock paths
# This applies only when the SDC sets set_max_transition -clock_path, and then holds every pin of both trees to it.
if {$clock_slew_limit eq ""} {
  record "$mode $corner clock slew: the SDC sets no limit on clock paths, not checked"
} else {
  foreach clock {clk cfg_clk} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $tree_pins($clock) {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $clock_slew_limit} {
        incr over
      }
    }
    set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
    record [format "%s %s %-7s clock slew: %d pins, worst %.1f ps at %s (limit %s), %d over  %s" $mode $corner \
      $clock [llength $tree_pins($clock)] $worst $worst_pin $clock_slew_limit $over $verdict]
  }
}

# Write the result
record "$mode $corner done"
set handle [open $report_dir/${mode}_$corner.txt w]
puts $handle [join $result_lines "\n"]
close $handle
