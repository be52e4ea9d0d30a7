# Scan chain stitching

set block [ord::get_db_block]
set scan_dir $build_dir/scan
file mkdir $scan_dir
puts "scan_stitch: [llength $scan_clocks] chains in [$block getName]"

# Find the pin or port that drives a net
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back to its port
# Clock gates pass their CLK input, and buffers and inverters their A input.
# Anything else on a clock path is an error, since its domain is unknown.
proc clock_source {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists clock_of_net($name)]} {
    return $clock_of_net($name)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set source ""
  } elseif {[string match *dbBTerm* $driver]} {
    set source [$driver getName]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [clock_source [$inst findITerm CLK]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set source [clock_source [$inst findITerm A]]
    } else {
      fail "scan_stitch: clock net $name is driven by [$inst getName] ($master)"
    }
  }
  set clock_of_net($name) $source
  return $source
}

# Classify every scan flop by its clock
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend kept [$inst getName]
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni $scan_clocks} {
    fail "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  lappend flops($clock) [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach clock [lsort -unique $scan_clocks] {
  if {![info exists flops($clock)]} {
    fail "scan_stitch: no scan flop on $clock"
  }
  puts "scan_stitch: [llength $flops($clock)] scan flops on $clock"
}
foreach name [lsort $kept] {
  puts "scan_stitch: off the chains $name"
}

# Split each clock's flops into horizontal bands of equal count, south first
foreach clock [lsort -unique $scan_clocks] {
  set chain_count [llength [lsearch -all $scan_clocks $clock]]
  set sorted [lsort -integer -index 2 $flops($clock)]
  set total [llength $sorted]
  for {set band 0} {$band < $chain_count} {incr band} {
    set first [expr {$total * $band / $chain_count}]
    set last [expr {$total * ($band + 1) / $chain_count - 1}]
    lappend bands($clock) [lrange $sorted $first $last]
  }
}

# Order each band as a serpentine
# Rows of about 6 um alternate east and west, starting east from the scan
# pins on the west edge. Empty rows are skipped, so that no hop runs back
# across the band.
set row_height [expr {6 * [$block getDbUnitsPerMicron]}]
for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {
  set clock [lindex $scan_clocks $chain]
  set band [lindex $bands($clock) 0]
  set bands($clock) [lrange $bands($clock) 1 end]

  set y_min [lindex $band 0 2]
  set y_max [lindex $band end 2]
  set rows [expr {max(2, 2 * round(($y_max - $y_min) / (2.0 * $row_height)))}]
  set row_span [expr {($y_max - $y_min + 1) / double($rows)}]
  array unset row_flops
  foreach flop $band {
    set row [expr {min($rows - 1, int(([lindex $flop 2] - $y_min) / $row_span))}]
    lappend row_flops($row) $flop
  }
  set order {}
  set direction -increasing
  for {set row 0} {$row < $rows} {incr row} {
    if {![info exists row_flops($row)]} {
      continue
    }
    foreach flop [lsort -integer $direction -index 1 $row_flops($row)] {
      lappend order [lindex $flop 0]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  set chains($chain) $order
}

# Check lengths and members
set core_lengths {}
for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {
  if {[lindex $scan_clocks $chain] eq "clk"} {
    lappend core_lengths [llength $chains($chain)]
  }
  foreach name $chains($chain) {
    foreach pattern $scan_skip {
      if {[string match $pattern $name]} {
        fail "scan_stitch: chain $chain holds synchronizer stage $name"
      }
    }
  }
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest > 1.1 * $shortest} {
  fail "scan_stitch: core chains range from $shortest to $longest flops"
}

# Find the net that a scan input port drives
# A port buffer, if present, is kept and its output feeds the chain.
proc scan_input_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "scan_stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer_net [[[lindex $loads 0] getInst] findITerm Y] getNet]
    if {$buffer_net ne "NULL"} {
      return $buffer_net
    }
  }
  return $net
}

# Stitch each chain
# SI of every flop moves from its own QN to the QN of the flop before it.
set loose_nets {}
for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {
  set previous [scan_input_net "scan_in\[$chain\]"]
  foreach name $chains($chain) {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Drive the output port from the tail instead of its tie
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [net_driver $port_net]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set old_net $port_net
    $bterm disconnect
    $bterm connect $previous
  }
  if {$old_net ne "NULL"} {
    lappend loose_nets [$old_net getName]
  }

  set head [lindex $chains($chain) 0]
  set tail [lindex $chains($chain) end]
  puts [format "scan_stitch: chain %2d %-7s %5d flops, head %s, tail %s" $chain [lindex $scan_clocks $chain] \
          [llength $chains($chain)] [string map {\\ ""} $head] [string map {\\ ""} $tail]]
}

# Remove ties and buffers left without a load
set removed 0
while {[llength $loose_nets] > 0} {
  set net [$block findNet [lindex $loose_nets 0]]
  set loose_nets [lrange $loose_nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    lappend loose_nets [[$input getNet] getName]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "scan_stitch: $removed tie and buffer cells removed from the scan outputs"

# Write the chains for the shift simulation
set handle [open $scan_dir/chains.txt w]
for {set chain 0} {$chain < [llength $scan_clocks]} {incr chain} {
  puts $handle "chain $chain [lindex $scan_clocks $chain] [llength $chains($chain)]"
  foreach name $chains($chain) {
    puts $handle [string map {\\ ""} $name]
  }
}
close $handle
puts "scan_stitch: wrote $scan_dir/chains.txt"
