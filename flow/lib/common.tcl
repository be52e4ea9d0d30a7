# Flow library

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set stage_start [clock seconds]
file mkdir $report_dir

set_thread_count $::env(THREADS)
source flow/$::env(BLOCK)/setup.tcl
set sdc(func) constraints/${design}_func.sdc
set sdc(shift) constraints/${design}_shift.sdc

# Timing groups on output pins in the kit's Liberty files
suppress_message STA 1212

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# Kit and macro abstracts
proc read_abstracts {} {
  global platform_dir vt_list macros
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Liberty for the given corners
proc read_libraries {corners} {
  global liberty

  # Read each library once
  # The kit ships the SIMPLE RVT FF library twice, under two dates.
  define_corners {*}$corners
  foreach corner $corners {
    set seen {}
    foreach file $liberty($corner) {
      set family [regsub {_nldm_.*|\.lib.*} [file tail $file] ""]
      if {$family ni $seen} {
        lappend seen $family
        read_liberty -corner $corner $file
      }
    }
  }
}

# Read a mode's constraints and fail on any name that matches nothing
proc read_constraints {mode} {
  global sdc
  tee -quiet -variable messages [list read_sdc $sdc($mode)]
  puts $messages
  foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
      fail "$sdc($mode) names an object that does not exist"
    }
  }
}

# Wire parasitics, with the top layers that the kit leaves out
# Signals stay on M2 to M7, and M8 and M9 carry only supplies.
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Every supply pin must sit on a net of its own kind
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        if {$open < 20} {
          puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not on a supply net"
  }
  puts "Supplies: every supply pin is connected"
}

# Endpoints without a clock or a port delay
proc check_constrained {} {
  tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  puts $messages
  if {[regexp {unconstrained endpoint} $messages]} {
    fail "the constraints leave endpoints unconstrained"
  }
  if {[regexp -nocase {no clock|combinational loop|multiple clocks} $messages]} {
    fail "check_setup found a problem"
  }
  puts "Constraints: every endpoint is constrained"
}

# Write the stage's figures and its database
proc finish_stage {stage database} {
  global report_dir stage_start
  set db_block [ord::get_db_block]
  set figures {}

  # Slack by corner
  if {[llength [all_clocks]] > 0} {
    foreach corner [sta::scenes] {
      lappend figures [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -scene $corner -max]]
      lappend figures [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -scene $corner -max]]
    }
  }

  # Area, utilization and threshold flavours
  set core [$db_block getCoreArea]
  set used 0.0
  set cells 0
  array set flavour {L 0 R 0 SL 0}
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock] && [$master getType] != "CORE_WELLTAP"} {
      incr cells
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        incr flavour($vt)
      }
    }
  }
  set die [$db_block getDieArea]
  lappend figures [format "die_um %.3f x %.3f" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
  lappend figures [format "utilization_pct %.2f" [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]
  lappend figures "cells $cells"
  foreach vt {L R SL} {
    lappend figures [format "cells_%svt_pct %.1f" [string tolower $vt] [expr {100.0 * $flavour($vt) / max($cells, 1)}]]
  }
  lappend figures "seconds [expr {[clock seconds] - $stage_start}]"

  set handle [open $report_dir/$stage.txt w]
  foreach line $figures {
    puts "$stage: $line"
    puts $handle $line
  }
  close $handle
  write_db $database
}
