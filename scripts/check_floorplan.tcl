# Floorplan and scan targets

set floorplan_db $::env(FLOORPLAN_DB)
set placed_db $::env(PLACED_DB)
source flow/mld/setup.tcl

# Targets, with lengths in nm, the database unit
set target_utilization 0.53
set target_aspect [expr {4.0 / 3.0}]
set top_signal_level 7
if {[info exists ::env(TOP_SIGNAL_LEVEL)]} {
  set top_signal_level $::env(TOP_SIGNAL_LEVEL)
}
set halo 2000
set channel {10000 14000}
set target_chains 16
set slvt_limit 0.35
if {[info exists ::env(SLVT_LIMIT)]} {
  set slvt_limit $::env(SLVT_LIMIT)
}

set faults 0
proc judge {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::faults
  }
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# Check the flow's settings
set handle [open flow/mld/floorplan.tcl]
set text [read $handle]
close $handle
judge [regexp {\nset utilization 0\.53\n} $text] "floorplan script sets 53% utilization"
judge [regexp {\nset aspect \{4 3\}\n} $text] "floorplan script sets a 4:3 outline"

# Check the starting utilization on the floorplan
puts "check_floorplan: reading $floorplan_db"
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set start_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE_WELLTAP"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$start_block getCoreArea]
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
judge [expr {abs($utilization - $target_utilization) < 0.005}] \
  [format "starting utilization %.2f%%, cells and macros over the core" [expr {100 * $utilization}]]

# Read the placed design
puts "check_floorplan: reading $placed_db"
read_db $placed_db
set db_block [ord::get_db_block]
set die [$db_block getDieArea]

# Check the outline
set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($aspect / $target_aspect - 1.0) < 0.005}] \
  "die [um [$die dx]] x [um [$die dy]] um, aspect [format %.4f $aspect]"

# Hold the die to the outline fixed at RTL freeze
# The first synthesis of the frozen RTL gave this die at 53% and 4:3. A later RTL change that moves it
# needs a reason from a report, a review or a failing test, and a new figure here.
set frozen_die {252774 189540}
judge [expr {[$die dx] == [lindex $frozen_die 0] && [$die dy] == [lindex $frozen_die 1]}] \
  "die equals the outline fixed at RTL freeze, [um [lindex $frozen_die 0]] x [um [lindex $frozen_die 1]] um"

# Find the SRAMs and the side that holds their pins
proc find_sram {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ "" / .} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string first "$path." $name] == 0} {
      return $inst
    }
  }
  return NULL
}

proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  if {[$pin xMax] - [$box xMin] < [$box xMax] - [$pin xMin]} {
    return west
  }
  return east
}

# Check that each pair of halves faces one channel
foreach {first second} {u_tone_buffer.u_h0 u_tone_buffer.u_h1 u_tone_buffer.u_y0 u_tone_buffer.u_y1
                         u_factor_buffer.u_f0 u_factor_buffer.u_f1} {
  set half0 [find_sram $first]
  set half1 [find_sram $second]
  if {$half0 == "NULL" || $half1 == "NULL"} {
    judge 0 "SRAMs $first and $second exist"
    continue
  }
  set box0 [$half0 getBBox]
  set box1 [$half1 getBBox]
  set gap [expr {[$box1 xMin] - [$box0 xMax]}]
  judge [expr {[pin_side $half0] == "east" && [pin_side $half1] == "west" && [$box0 yMin] == [$box1 yMin]}] \
    "$first ([$half0 getOrient]) and $second ([$half1 getOrient]) face each other"
  judge [expr {$gap >= [lindex $channel 0] && $gap <= [lindex $channel 1]}] \
    "channel between $first and $second is [um $gap] um"
}

# Check the macros and their keep-outs
# Cells stand only on rows, so a halo without rows keeps them out once placement is legal.
set macros {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 6}] "[llength $macros] SRAMs"
set rows [$db_block getRows]
foreach macro $macros {
  set box [$macro getBBox]
  set intruders 0
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
        [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  judge [expr {[$macro getPlacementStatus] in {FIRM LOCKED} && $intruders == 0}] \
    "[$macro getName] fixed, with $intruders of [llength $rows] rows inside its [um $halo] um halo"
}

# Check pin sides
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return none
}

set lowest_tone [$die yMax]
foreach bterm [$db_block getBTerms] {
  if {[string match tone_* [$bterm getName]]} {
    set lowest_tone [expr {min($lowest_tone, [[$bterm getBBox] yMin])}]
  }
}
array set wrong {}
set counted 0
foreach bterm [$db_block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    tone_*  { set expected west }
    llr_*   { set expected east }
    n_*     { set expected north }
    s_*     { set expected south }
    default { set expected southwest }
  }
  set edge [edge_of $bterm]
  if {$expected == "southwest"} {
    set ok [expr {$edge == "west" && [[$bterm getBBox] yMax] < $lowest_tone && [[$bterm getBBox] yMax] < [$die dy] / 4}]
  } else {
    set ok [expr {$edge == $expected}]
  }
  if {!$ok} {
    lappend wrong($expected) $name
  }
  incr counted
}
foreach expected {west east north south southwest} {
  set names [expr {[info exists wrong($expected)] ? $wrong($expected) : {}}]
  judge [expr {[llength $names] == 0}] "pins meant for the $expected: [llength $names] misplaced [lrange $names 0 4]"
}
puts "check_floorplan: $counted signal pins checked"

# Check routing layers
set signal_top [$db_block getMaxRoutingLayer]
set clock_top [$db_block getMaxLayerForClock]
judge [expr {$signal_top > 0 && $signal_top <= $top_signal_level && $clock_top > 0 && $clock_top <= $top_signal_level}] \
  "signal routing ends at layer $signal_top and clock routing at $clock_top, M7 being 7"
set high_pins 0
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
          incr high_pins
        }
      }
    }
  }
}
judge [expr {$high_pins == 0}] "$high_pins signal pins above M7"
set high_wires 0
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_signal_level} {
        incr high_wires
      }
    }
  }
}
judge [expr {$high_wires == 0}] "$high_wires signal wire shapes above M7"
foreach supply {VDD VSS} {
  set top_layers {}
  foreach swire [[$db_block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer in {M8 M9} && $layer ni $top_layers} {
          lappend top_layers $layer
        }
      }
    }
  }
  judge [expr {[llength $top_layers] == 2}] "$supply has straps on [lsort $top_layers]"
}

# Check scan flops
set plain {}
set scan_flops {}
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    set skipped 0
    foreach pattern $scan_skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {!$skipped} {
      lappend plain $name
    }
  }
}
judge [expr {[llength $plain] == 0}] "[llength $scan_flops] scan flops, [llength $plain] other flops off the skip list [lrange $plain 0 2]"

# Follow a net through buffers and inverters to its scan loads
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin == "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend loads {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $loads
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] == $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL" && [reaches_port [$out getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Find the source of a net behind buffers and inverters
proc net_source {net} {
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# Trace the chains once they are stitched
# Until then each scan flop's SI is looped to its own output.
set stitched 0
foreach flop $scan_flops {
  set source [net_source [[$flop findITerm SI] getNet]]
  if {$source != $flop} {
    set stitched 1
    break
  }
}
if {!$stitched} {
  puts "note  scan chains are not stitched in this database, so chains are not judged"
} else {
  judge [expr {[llength $scan_clocks] == $target_chains}] "flow settings give [llength $scan_clocks] chains"
  set lengths {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$db_block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set complete 0
    while {$net != "NULL" && $length <= [llength $scan_flops]} {
      if {[reaches_port $net "scan_out\[$chain\]"]} {
        set complete 1
        break
      }
      set next [scan_loads $net]
      if {[llength $next] != 1} {
        break
      }
      incr length
      foreach iterm [[lindex $next 0] getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    judge $complete "chain $chain runs from scan_in to scan_out through $length flops"
    lappend lengths $length
  }
  set total [expr [join $lengths +]]
  judge [expr {$total == [llength $scan_flops]}] "chains hold $total of [llength $scan_flops] scan flops"

  # Balance the chains of each clock within 10%
  foreach clock [lsort -unique $scan_clocks] {
    set group {}
    foreach index [lsearch -all $scan_clocks $clock] {
      lappend group [lindex $lengths $index]
    }
    set shortest [tcl::mathfunc::min {*}$group]
    set longest [tcl::mathfunc::max {*}$group]
    judge [expr {$longest <= 1.1 * $shortest}] "[llength $group] chains on $clock hold $shortest to $longest flops, within 10%"
  }
}

# Check the SLVT share and report the utilization
# The share counts every standard cell but taps and fill, the modem's leakage budget allowing 35% in SLVT.
set cells 0
set slvt 0
set used 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set fill_area 0.0
foreach inst [$db_block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set fill_area [expr {$fill_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set core [$db_block getCoreArea]
puts [format "check_floorplan: utilization %.2f%% without fill, cells and macros over the core" \
  [expr {100 * ($used - $fill_area) / ([$core dx] * double([$core dy]))}]]
judge [expr {$cells > 0 && $slvt <= $slvt_limit * $cells}] [format "SLVT cells %d of %d (%.1f%%), at most %.0f%%" \
  $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}] [expr {100 * $slvt_limit}]]

# Verdict
if {$faults > 0} {
  puts "check_floorplan: $faults checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
