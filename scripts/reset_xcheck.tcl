# Four-state reset check

set started [clock seconds]
set source [lindex $argv 0]
set plusargs [lrange $argv 1 end]
if {$source ni {rtl netlist}} {
  puts "usage: tclsh scripts/reset_xcheck.tcl rtl|netlist ?+reset_cycles=N?"
  exit 1
}
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_verilog $flow_home/platforms/asap7/verilog
set out build/mld/reset_xcheck/$source
file mkdir $out

proc fail {message} {
  puts "reset_xcheck: FAIL, $message"
  exit 1
}

# Check that every file is present
proc need {files} {
  foreach file $files {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
  return $files
}

set files [need scripts/reset_xcheck_tb.sv]

# Copy the SRAM models without their timing blocks
# Icarus cannot parse the edge-sensitive full path in them, and the run has no delays anyway.
foreach macro {fakeram_256x128 fakeram_256x64} {
  set handle [open [need $kit_verilog/$macro.v]]
  set text [read $handle]
  close $handle
  set handle [open $out/$macro.v w]
  puts $handle [regsub {\n\s*specify.*endspecify} $text ""]
  close $handle
  lappend files $out/$macro.v
}

if {$source eq "rtl"} {
  # Read the RTL list, or a list given in RTL_FILES
  if {[info exists env(RTL_FILES)] && $env(RTL_FILES) ne ""} {
    set rtl_files $env(RTL_FILES)
  } else {
    set handle [open design.json]
    regexp {"files"\s*:\s*\[([^\]]*)\]} [read $handle] -> file_list
    close $handle
    set rtl_files [string map {\" "" , " "} $file_list]
  }
  lappend files {*}[need $rtl_files] {*}[need [glob tests/models/*.v]]
  puts "reset_xcheck: RTL of [llength $rtl_files] files with the models in tests/models"
} else {
  set netlist [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "build/mld/synth/mld.v"}]
  set cell_models [need [glob $kit_verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]]
  lappend files [need $netlist] {*}$cell_models

  # Write LVT and SLVT cells as wrappers of the RVT models
  # The kit has models for RVT only, and the three flavours share their function.
  set wrappers $out/flavours.v
  set handle [open $wrappers w]
  foreach model $cell_models {
    set model_handle [open $model]
    set lines [split [read $model_handle] "\n"]
    close $model_handle
    set cell ""
    foreach line $lines {
      if {[regexp {^module (\w+)_ASAP7_75t_R \(([^)]*)\);} $line -> cell ports]} {
        set directions {}
      } elseif {$cell ne "" && [regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
        lappend directions "  $direction $names;"
      } elseif {$cell ne "" && [string match endmodule* $line]} {
        set connections {}
        foreach port [split [string map {" " ""} $ports] ,] {
          lappend connections ".$port\($port\)"
        }
        foreach flavour {L SL} {
          puts $handle "module ${cell}_ASAP7_75t_$flavour ($ports);"
          puts $handle [join $directions "\n"]
          puts $handle "  ${cell}_ASAP7_75t_R model ([join $connections {, }]);"
          puts $handle "endmodule\n"
        }
        set cell ""
      }
    }
  }
  close $handle
  lappend files $wrappers
  puts "reset_xcheck: netlist $netlist with the kit's cell models"
}

# Compile
puts "reset_xcheck: compiling"
set compile_log $out/compile.log
if {[catch {exec iverilog -g2012 -s reset_xcheck_tb -o $out/sim.vvp {*}$files >& $compile_log}]} {
  puts [exec grep -m 20 -i error $compile_log]
  fail "iverilog stopped, see $compile_log"
}

# Simulate and pass on its lines
puts "reset_xcheck: simulating"
set log [open $out/sim.log w]
set pipe [open [list | vvp -n $out/sim.vvp {*}$plusargs 2>@1]]
set verdict ""
while {[gets $pipe line] >= 0} {
  puts $log $line
  if {[string match reset_xcheck:* $line]} {
    puts $line
    set verdict $line
  }
}
close $log
if {[catch {close $pipe}]} {
  fail "vvp stopped, see $out/sim.log"
}

set seconds [expr {[clock seconds] - $started}]
if {$verdict ne "reset_xcheck: PASS"} {
  puts "reset_xcheck: $source failed after $seconds s"
  exit 1
}
puts "reset_xcheck: $source passed in $seconds s"
