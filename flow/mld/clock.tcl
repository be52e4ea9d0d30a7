# Demapper clock structure

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# Cells and spacing
# The trunk and the tree use SLVT buffers, which are well under 1% of the cells and the fastest that the
# kit has. Trunk buffers stand at most 80 um apart on M6 and M7. Clock gates are sized up to ICGx3, since
# each drives the root of a large tree, and small LVT buffers pad the early branches.
set trunk_cell BUFx24_ASAP7_75t_SL
set tree_cell BUFx12f_ASAP7_75t_SL
set gate_cell ICGx3_ASAP7_75t_SL
set delay_cell BUFx2_ASAP7_75t_L
set trunk_step 80.0
set macro_keepout 3.0
set balance_step 18.0

# Double spacing on the trunk
# M6 and M7 allow only 0.032 um or at least 0.16 um of width, so the trunk keeps the minimum width and gets
# twice the spacing instead.
create_ndr -name clock_trunk -spacing {M2:M7 *2}

# Find pins, places and cells
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc format_xy {point} {
  return [format "(%.1f, %.1f)" {*}$point]
}

proc pin_xy {port} {
  global dbu
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Registers below a net, through buffers and gates
proc registers_below {net} {
  set registers {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst] || [is_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend registers {*}[registers_below $next]
      }
    } else {
      lappend registers $iterm
    }
  }
  return $registers
}

# Move a point off the macros and into the core
# A clock buffer cannot stand over an SRAM, so a point inside a macro's keep-out moves to its nearest free edge.
set macro_boxes {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_keepout}] \
      [expr {[$box yMin] / double($dbu) - $macro_keepout}] [expr {[$box xMax] / double($dbu) + $macro_keepout}] \
      [expr {[$box yMax] / double($dbu) + $macro_keepout}]]
  }
}

proc free_point {x y} {
  global dbu macro_boxes
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Points along a Manhattan route
# The route runs along x first when horizontal is set, else along y first, and the points divide it into
# equal stages, the last point at the end.
proc route_points {from to count horizontal} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$horizontal} {
    set xc $x1
    set yc $y0
  } else {
    set xc $x0
    set yc $y1
  }
  set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
  set length [expr {$first + abs($x1 - $xc) + abs($y1 - $yc)}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / double($count)}]
    if {$along <= $first && $first > 0} {
      set t [expr {$along / $first}]
      lappend points [list [expr {$x0 + $t * ($xc - $x0)}] [expr {$y0 + $t * ($yc - $y0)}]]
    } else {
      set rest [expr {$length - $first}]
      set t [expr {$rest > 0 ? ($along - $first) / $rest : 1.0}]
      lappend points [list [expr {$xc + $t * ($x1 - $xc)}] [expr {$yc + $t * ($y1 - $yc)}]]
    }
  }
  return $points
}

proc stages {from to} {
  global trunk_step
  return [expr {max(1, int(ceil([distance $from $to] / $trunk_step)))}]
}

# Insert one buffer in front of some loads of a net
# The buffer is made in the database directly, since insert_buffer takes about a second a call on this
# block and the balance below inserts several hundred.
proc add_buffer {cell net loads point name} {
  lassign [free_point {*}$point] x y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_trunk_buffer {cell net loads point name} {
  set inst [add_buffer $cell $net $loads $point $name]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Clock: %-22s %-20s at (%6.1f, %6.1f), %d loads" $name $cell \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [llength $loads]]
  return $inst
}

# Build a chain of buffers from a point to a tap
# The chain is built backwards from the tap, each new buffer driving the one after it, and the first buffer
# of the chain is returned.
proc add_chain {cell net last from to count horizontal prefix} {
  set points [lrange [route_points $from $to $count $horizontal] 0 end-1]
  set index [llength $points]
  foreach point [lreverse $points] {
    set last [add_trunk_buffer $cell $net [list [input_of $last]] $point ${prefix}_$index]
    incr index -1
  }
  return $last
}

set clk_net [$db_block findNet clk]
set cfg_net [$db_block findNet cfg_clk]

# Place the core clock taps
# The lane tap stands at the centroid of the lanes' and minimum trees' registers, the front tap at that of the
# tone input, tone buffer, QR and factor buffer. Every gate, register and SRAM on clk takes the nearer tap,
# a gate by its own registers' centroid.
set lane_registers {}
set front_registers {}
foreach iterm [registers_below $clk_net] {
  set name [[$iterm getInst] getName]
  if {[regexp {^(g_lane|u_min_tree)} $name]} {
    lappend lane_registers $iterm
  } elseif {[regexp {^u_(tone_in|tone_buffer|qr|factor_buffer)\.} $name]} {
    lappend front_registers $iterm
  }
}
if {[llength $lane_registers] == 0 || [llength $front_registers] == 0} {
  fail "clock: no lane or front-end registers on clk"
}
set lane_tap [free_point {*}[centroid $lane_registers]]
set front_tap [free_point {*}[centroid $front_registers]]
set lane_loads {}
set front_loads {}
foreach iterm [input_loads $clk_net] {
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    set point [centroid [registers_below [output_net $inst]]]
  } else {
    set point [iterm_xy $iterm]
  }
  if {[distance $point $lane_tap] < [distance $point $front_tap]} {
    lappend lane_loads $iterm
  } else {
    lappend front_loads $iterm
  }

  # Move each gate to its registers and size it up
  # The placer leaves the gates near the middle of the old clock net. A gate among its registers has a
  # short tree below it, so the balance below can delay its clock pin close to the registers' arrival, and
  # its enable, which comes from the same region or from a port beside it, keeps most of the period.
  if {[is_gate $inst]} {
    lassign [free_point {*}$point] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    replace_cell [$inst getName] $gate_cell
  }
}
puts "Clock: clk lane tap [format_xy $lane_tap], [llength $lane_loads] loads"
puts "Clock: clk front tap [format_xy $front_tap], [llength $front_loads] loads"
set lane_inst [add_trunk_buffer $trunk_cell $clk_net $lane_loads $lane_tap clk_tap_lanes]
set front_inst [add_trunk_buffer $trunk_cell $clk_net $front_loads $front_tap clk_tap_front]

# Route the core clock trunk
# The trunk branches at the corner of the taps nearest the pin, so that neither tap is reached by a detour.
# Both branches get the same number of buffers, and the balance below evens out the rest.
set clk_pin [pin_xy clk]
set branch {}
foreach axis {0 1} {
  set near [lindex $lane_tap $axis]
  set far [lindex $front_tap $axis]
  if {abs($far - [lindex $clk_pin $axis]) < abs($near - [lindex $clk_pin $axis])} {
    lassign [list $far $near] near far
  }
  lappend branch $near
}
set branch [free_point {*}$branch]
set branch_stages [expr {max([stages $branch $lane_tap], [stages $branch $front_tap])}]
set lane_first [add_chain $trunk_cell $clk_net $lane_inst $branch $lane_tap $branch_stages 1 clk_lanes]
set front_first [add_chain $trunk_cell $clk_net $front_inst $branch $front_tap $branch_stages 0 clk_front]
set branch_inst [add_trunk_buffer $trunk_cell $clk_net [list [input_of $lane_first] [input_of $front_first]] \
  $branch clk_branch]
set root_first [add_chain $trunk_cell $clk_net $branch_inst $clk_pin $branch [stages $clk_pin $branch] 1 clk_trunk]
add_trunk_buffer $trunk_cell $clk_net [list [input_of $root_first]] $clk_pin clk_root

# Place the configuration clock taps
# The AXI slave, registers and north slice lie towards the north edge and the south slice along the south
# edge, so each half of the die gets its own tap at its registers' centroid.
set die [$db_block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set north_loads {}
set south_loads {}
foreach iterm [input_loads $cfg_net] {
  if {[lindex [iterm_xy $iterm] 1] > $middle} {
    lappend north_loads $iterm
  } else {
    lappend south_loads $iterm
  }
}
if {[llength $north_loads] == 0 || [llength $south_loads] == 0} {
  fail "clock: cfg_clk registers are not in both halves"
}
set north_tap [free_point {*}[centroid $north_loads]]
set south_tap [free_point {*}[centroid $south_loads]]
puts "Clock: cfg_clk north tap [format_xy $north_tap], [llength $north_loads] loads"
puts "Clock: cfg_clk south tap [format_xy $south_tap], [llength $south_loads] loads"

# Route the configuration clock trunk
# The north branch runs up the west edge and then east to its tap, the south branch east along the south edge.
set cfg_pin [pin_xy cfg_clk]
set cfg_branch [free_point [expr {[lindex $cfg_pin 0] + 4.0}] [lindex $cfg_pin 1]]
set north_inst [add_trunk_buffer $trunk_cell $cfg_net $north_loads $north_tap cfg_clk_tap_north]
set north_first [add_chain $trunk_cell $cfg_net $north_inst $cfg_branch $north_tap \
  [stages $cfg_branch $north_tap] 0 cfg_clk_north]
set south_inst [add_trunk_buffer $trunk_cell $cfg_net $south_loads $south_tap cfg_clk_tap_south]
set south_first [add_chain $trunk_cell $cfg_net $south_inst $cfg_branch $south_tap \
  [stages $cfg_branch $south_tap] 1 cfg_clk_south]
add_trunk_buffer $trunk_cell $cfg_net [list [input_of $north_first] [input_of $south_first]] $cfg_branch \
  cfg_clk_root

# Give the trunk nets their rule
set trunk_nets {clk cfg_clk}
foreach inst [$db_block getInsts] {
  if {[regexp {^(cfg_)?clk_(root|trunk|branch|lanes|front|north|south)} [$inst getName]]} {
    lappend trunk_nets [[output_net $inst] getName]
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "Clock: [llength $trunk_nets] trunk nets on the double-spaced rule"

# Legalize the trunk and the gates
detailed_placement

# Build the trees below the taps
# The tree builder works only on the listed nets, the taps' and every gate's output. Below a tap it builds
# one tree for the registers and one for the gates and SRAMs. The names go in as one plain string, since
# the builder splits it at spaces and would keep a list's braces.
set taps {clk_tap_lanes clk_tap_front cfg_clk_tap_north cfg_clk_tap_south}
set tree_nets {}
foreach tap $taps {
  lappend tree_nets [output_net [$db_block findInst $tap]]
}
foreach inst [$db_block getInsts] {
  if {[is_gate $inst]} {
    lappend tree_nets [output_net $inst]
  }
}
set tree_nets [lmap net $tree_nets {$net getName}]
puts "Clock: trees below [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $tree_cell -root_buf $tree_cell \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Connect the gates that the tree builder cloned
# The builder splits a gate whose registers lie far apart, but leaves each copy's clock pin open when the
# gate's clock comes from a listed net. Each copy joins the gates' leaf net, below the same tap as the gate
# that it was copied from, whose driver stands nearest to it.
foreach inst [$db_block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![is_gate $inst] || [$clock_pin getNet] ne "NULL"} {
    continue
  }
  set original [$db_block findInst [regsub {^clone_[0-9]+_} [$inst getName] ""]]
  if {$original eq "NULL"} {
    fail "clock: [$inst getName] has no clock and no original gate"
  }
  set net [[$original findITerm CLK] getNet]
  while {[[[$net getFirstOutput] getInst] getName] ni $taps} {
    set net [[input_of [[$net getFirstOutput] getInst]] getNet]
  }
  set leaves [list $net]
  for {set i 0} {$i < [llength $leaves]} {incr i} {
    foreach iterm [input_loads [lindex $leaves $i]] {
      if {[is_repeater [$iterm getInst]] && [output_net [$iterm getInst]] ne "NULL"} {
        lappend leaves [output_net [$iterm getInst]]
      }
    }
  }
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    set gates 0
    foreach iterm [input_loads $leaf] {
      if {[is_gate [$iterm getInst]]} {
        incr gates
      }
    }
    set driver_xy [iterm_xy [$leaf getFirstOutput]]
    if {$gates > 0 && [distance $driver_xy [iterm_xy $clock_pin]] < $best_distance} {
      set best $leaf
      set best_distance [distance $driver_xy [iterm_xy $clock_pin]]
    }
  }
  $clock_pin connect $best
  puts [format "Clock: %s joins %s, %.1f um from its driver" [$inst getName] [$best getName] $best_distance]
}

# Drive each SRAM clock pin from beside it
# The builder reaches the SRAMs' clock pins, on their far edges, by long wires whose slew slows the SRAMs'
# clock to output. A buffer at each pin takes that wire, and the balance below sees the SRAM as a unit.
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [get_pins [iterm_name $iterm]] is_register_clock]} {
      set box [$iterm getBBox]
      set point [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      add_buffer $tree_cell [$iterm getNet] [list $iterm] $point [$inst getName]_clock
    }
  }
}

# Find the balance units below a net
# A unit is a gate's clock pin, with the registers behind it, or the registers that one leaf net drives
# directly. Each unit can be delayed on its own by a buffer in front of its pins.
proc tree_units {net} {
  set units {}
  set direct {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend units [list $net [list $iterm] [registers_below [output_net $inst]]]
    } elseif {[is_repeater $inst]} {

      # Skip the tree builder's dummy loads, whose outputs are open
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend units {*}[tree_units $next]
      }
    } else {
      lappend direct $iterm
    }
  }
  if {[llength $direct] > 0} {
    lappend units [list $net $direct $direct]
  }
  return $units
}

# Measure a unit's mean arrival
# A large unit is sampled at 50 registers spread through its list, which keeps each round short.
proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  set stride [expr {max(1, [llength $iterms] / 50)}]
  for {set i 0} {$i < [llength $iterms]} {incr i $stride} {
    set iterm [lindex $iterms $i]
    set vertex [lindex [[get_pins [iterm_name $iterm]] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      set sum [expr {$sum + [$path arrival] * 1e12}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# Balance the units of both clocks
# Every unit is brought to the mean arrival of the latest one by a chain of small buffers beside the pin
# that it delays. A unit that owns its leaf net, apart from the tree builder's dummy loads, is delayed in
# front of the leaf driver, so that each buffer drives one pin and adds a known step; a gate is delayed in
# front of its clock pin. The step
# differs by place, so each unit's own step is measured after its first buffers and the larger of it and
# the median is used. A gap is only ever filled from below, because a unit that overshoots the latest
# delays every other unit with it, so the units end within about one step of each other.
set ::clock_tree_built 1
read_constraints func
set delay_count 0
array set added_before {}
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set units {}
  foreach tap $taps {
    lappend units {*}[tree_units [output_net [$db_block findInst $tap]]]
  }
  set latest 0.0
  set earliest 1e9
  set means {}
  set steps {}
  foreach unit $units {
    set mean [mean_arrival [lindex $unit 2]]
    lappend means $mean
    set latest [expr {max($latest, $mean)}]
    set earliest [expr {min($earliest, $mean)}]

    # Measure the step of last round's buffers
    set key [iterm_name [lindex $unit 2 0]]
    if {[info exists added_before($key)]} {
      lassign $added_before($key) count before
      set unit_step($key) [expr {min(max(($mean - $before) / $count, 5.0), 60.0)}]
      lappend steps $unit_step($key)
    }
  }
  if {[llength $steps] > 0} {
    set balance_step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  }
  array unset added_before
  puts [format "Clock: balance round %d, %d units, mean arrivals %.1f to %.1f ps, step %.1f ps" $round \
    [llength $units] $earliest $latest $balance_step]
  set added 0
  foreach unit $units mean $means {
    lassign $unit net pins sinks
    set key [iterm_name [lindex $sinks 0]]
    if {[info exists unit_step($key)]} {
      set count [expr {int(($latest - $mean) / (1.05 * max($unit_step($key), $balance_step)))}]
    } else {
      set count [expr {int(0.7 * ($latest - $mean) / $balance_step)}]
      if {$count == 0 && $latest - $mean > 1.3 * $balance_step} {
        set count 1
      }
    }
    if {$count == 0} {
      continue
    }
    set added_before($key) [list $count $mean]
    set driver [[$net getFirstOutput] getInst]
    set others 0
    foreach iterm [input_loads $net] {
      if {$iterm ni $pins && [output_net [$iterm getInst]] ne "NULL"} {
        incr others
      }
    }
    if {$others == 0 && [is_repeater $driver]} {
      set pins [list [input_of $driver]]
      set net [[input_of $driver] getNet]
    }
    set point [iterm_xy [lindex $pins 0]]
    for {set k 0} {$k < $count} {incr k} {
      set inst [add_buffer $delay_cell $net $pins $point clock_delay_$delay_count]
      set net [output_net $inst]
      incr delay_count
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
puts "Clock: $delay_count delay buffers in the tree"
