# Scan shift simulation

set started [clock seconds]
set netlist [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "build/mld/scan/mld.v"}]
set chain_file [expr {[info exists env(CHAINS)] ? $env(CHAINS) : "build/mld/scan/chains.txt"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set out [expr {[info exists env(OUT)] ? $env(OUT) : "build/mld/scan_shift"}]
file mkdir $out

proc fail {message} {
  puts "scan_shift: FAIL, $message"
  exit 1
}

foreach file [list $netlist $chain_file scripts/scan_shift_tb.sv tests/models/ICGx1_ASAP7_75t_R.v] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
puts "scan_shift: netlist $netlist, chains $chain_file"

# Read the chains
set handle [open $chain_file]
set chain -1
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
    set clock_of($chain) $clock
    set length_of($chain) $length
    set members($chain) {}
  } elseif {$chain >= 0 && $line ne ""} {
    lappend members($chain) $line
  }
}
close $handle
set chain_count [expr {$chain + 1}]
if {$chain_count != 16} {
  fail "$chain_file holds $chain_count chains"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[llength $members($chain)] != $length_of($chain)} {
    fail "chain $chain lists [llength $members($chain)] flops for a length of $length_of($chain)"
  }
}

# Write lengths and flop checks for the testbench
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths $length_of($chain)
}
set handle [open $out/chains.svh w]
puts $handle "localparam int CHAINS = $chain_count;"
puts $handle "localparam int MAX_LENGTH = [tcl::mathfunc::max {*}$lengths];"
puts $handle "\nfunction automatic int chain_length(int chain);"
puts $handle "  case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $handle "    $chain: return $length_of($chain);"
}
puts $handle "    default: return 0;"
puts $handle "  endcase"
puts $handle "endfunction"
puts $handle "\nfunction automatic string chain_clock(int chain);"
puts $handle "  case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $handle "    $chain: return \"$clock_of($chain)\";"
}
puts $handle "    default: return \"\";"
puts $handle "  endcase"
puts $handle "endfunction"
puts $handle "\ntask automatic check_position(int chain, int position, int edge_count);"
puts $handle "  case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $handle "    $chain: check_chain_$chain\(position, edge_count);"
}
puts $handle "    default: ;"
puts $handle "  endcase"
puts $handle "endtask"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $handle "\ntask automatic check_chain_$chain\(int position, int edge_count);"
  puts $handle "  case (position)"
  set position 0
  foreach name $members($chain) {
    incr position
    puts $handle "    $position: check_flop($chain, position, edge_count, dut.\\$name .QN, \"$name\");"
  }
  puts $handle "    default: ;"
  puts $handle "  endcase"
  puts $handle "endtask"
}
close $handle

# Drop the physical cells
# A routed netlist holds hundreds of thousands of fillers and taps, which have no function and no model.
set handle [open $netlist]
set filtered [open $out/netlist.v w]
set dropped 0
set gate_masters {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(FILLER|TAPCELL|DECAP)\w* \S+ \(\);$} $line]} {
    incr dropped
    continue
  }
  if {[regexp {^\s*(ICG\w+) } $line -> master] && $master ni $gate_masters} {
    lappend gate_masters $master
  }
  puts $filtered $line
}
close $handle
close $filtered
puts "scan_shift: $dropped physical cells dropped, clock gates [join $gate_masters {, }]"

# Write a model for every clock gate size
# Liberty gives no model for the clock gate, so tests/models supplies one, and every size and threshold
# flavour shares its function.
set handle [open tests/models/ICGx1_ASAP7_75t_R.v]
set gate_model [read $handle]
close $handle
set handle [open $out/clock_gates.v w]
foreach master $gate_masters {
  puts $handle [string map [list "module ICGx1_ASAP7_75t_R" "module $master"] $gate_model]
}
close $handle

# Build cell models from the kit's Liberty
puts "scan_shift: cell models from Liberty"
set commands {}
foreach file [concat [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_2*.lib.gz] \
                [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_2*.lib]] {
  lappend commands "read_liberty -overwrite -ignore_miss_func $file"
}
lappend commands "write_verilog -noattr $out/cells.v"
if {[catch {exec yosys -q -l $out/cells.log -p [join $commands "; "]} message]} {
  fail "yosys stopped: $message"
}

# Copy the SRAM models without their timing blocks
foreach macro {fakeram_256x128 fakeram_256x64} {
  set handle [open $platform_dir/verilog/$macro.v]
  set text [read $handle]
  close $handle
  set handle [open $out/$macro.v w]
  puts $handle [regsub {\n\s*specify.*endspecify} $text ""]
  close $handle
}

# Compile
puts "scan_shift: compiling with Icarus"
set sources [list scripts/scan_shift_tb.sv $out/netlist.v $out/cells.v $out/clock_gates.v \
               $out/fakeram_256x128.v $out/fakeram_256x64.v]
if {[catch {exec iverilog -g2012 -s scan_shift_tb -I$out -o $out/sim.vvp {*}$sources >& $out/compile.log}]} {
  puts [exec grep -m 20 -i error $out/compile.log]
  fail "iverilog stopped, see $out/compile.log"
}
puts "scan_shift: compiled in [expr {[clock seconds] - $started}] s"

# Simulate and pass on its lines
set log [open $out/sim.log w]
set pipe [open "| vvp -n $out/sim.vvp 2>@1"]
set verdict ""
while {[gets $pipe line] >= 0} {
  puts $log $line
  if {[regexp {^scan_shift: (\d+ chains passed|FAIL)} $line]} {
    set verdict $line
  } elseif {[string match scan_shift:* $line]} {
    puts $line
  }
}
close $log
if {[catch {close $pipe}]} {
  fail "the simulation stopped, see $out/sim.log"
}
puts "scan_shift: simulated in [expr {[clock seconds] - $started}] s"
if {$verdict eq ""} {
  fail "the simulation gave no verdict, see $out/sim.log"
}
puts $verdict
exit [regexp {FAIL} $verdict]
