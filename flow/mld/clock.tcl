# Demapper clock structure

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# Cells and spacing
# The trunk and the tree use SLVT buffers, which are well under 1% of the cells and the fastest that the
# kit has. Trunk wires are 0.16 um wide, a fifth of the minimum width's resistance, where the
# five trunk stages took 188 ps of the 356 ps insertion at SS (run route-4), 48 ps of it in wires. A stage
# stays within 150 um, so that the placement estimate, which knows only the minimum width, errs about
# equally on every branch and the balance below holds after routing. Clock gates are sized up to ICGx5,
# since each drives up to 30 registers directly. ICGx8DC has 2.7 times the clock pin capacitance, and with
# it the gates' own tree arrived 14 ps later (run cts-5). Small LVT buffers pad the early branches.
set trunk_cell BUFx24_ASAP7_75t_SL
set tree_cell BUFx12f_ASAP7_75t_SL
set gate_cell ICGx5_ASAP7_75t_SL
set delay_cell BUFx2_ASAP7_75t_L
set trunk_step 150.0
set macro_keepout 3.0
set balance_step 18.0
set far_sink_um 60.0

# Wide trunk wires
# M6 and M7 allow 0.032 um or at least 0.16 um of width. The trunk takes 0.16 um there, with the 0.072 um of
# spacing that the kit asks of a wide wire, and double spacing on the layers below.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M2:M5 *2 M6:M7 0.072}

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

# Split the large clock gates by place
# A gate whose registers spread over the die needs a deep tree of its own below it, and in the first build
# the QR's gate (6,986 registers from x = 15 to 230 um) set the latest arrival. Each gate with more than
# split_size registers is copied once for every split_size of them. The copies share the gate's enable and
# test enable, and each takes the group of registers that k-means on their positions gives it, so every gate
# stands at a leaf of the shared tree and drives its registers without a tree of its own. Groups of up to 40
# registers left ICGx5's clock pins at 57.6 ps of slew at TT after routing and 62.4 ps after the ECO's
# reroute (runs route-4 and signoff-3), against 60 ps, so a group holds at most 30.
set split_size 24

proc kmeans_groups {points count} {
  set centres {}
  set step [expr {double([llength $points]) / $count}]
  set order [lsort -real -index 0 $points]
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lrange [lindex $order [expr {int(($k + 0.5) * $step)}]] 0 1]
  }
  for {set round 0} {$round < 12} {incr round} {
    set labels {}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e18
      set k 0
      foreach centre $centres {
        set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$d < $best_distance} {
          set best $k
          set best_distance $d
        }
        incr k
      }
      lappend labels $best
    }
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points label $labels {
      lassign [lindex $sums $label] sx sy n
      lset sums $label [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [incr n]]
    }
    set k 0
    foreach sum $sums {
      lassign $sum sx sy n
      if {$n > 0} {
        lset centres $k [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
      incr k
    }
  }
  return $labels
}

# Split a group until none holds more than a quarter over the size
# K-means does not bound a group, and a dense region gives groups of about 45 registers for a size of 32.
# A group that k-means cannot divide is cut at its median x.
proc capped_groups {points members size} {
  set count [expr {int(ceil([llength $members] / double($size)))}]
  if {$count < 2} {
    return [list $members]
  }
  set labels [kmeans_groups [lmap i $members {lindex $points $i}] $count]
  set groups {}
  for {set k 0} {$k < $count} {incr k} {
    set group {}
    foreach i $members label $labels {
      if {$label == $k} {
        lappend group $i
      }
    }
    if {[llength $group] == [llength $members]} {
      set order [lmap pair [lsort -real -index 0 [lmap i $group {list [lindex $points $i 0] $i}]] {lindex $pair 1}]
      set half [expr {[llength $order] / 2}]
      lappend groups {*}[capped_groups $points [lrange $order 0 [expr {$half - 1}]] $size]
      lappend groups {*}[capped_groups $points [lrange $order $half end] $size]
    } elseif {[llength $group] > 1.25 * $size} {
      lappend groups {*}[capped_groups $points $group $size]
    } elseif {[llength $group] > 0} {
      lappend groups $group
    }
  }
  return $groups
}

set split_gates 0
set split_copies 0
foreach inst [$db_block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set gated_net [output_net $inst]
  set loads [input_loads $gated_net]
  set count [expr {int(ceil([llength $loads] / double($split_size)))}]
  if {$count < 2} {
    continue
  }
  set points {}
  foreach iterm $loads {
    lappend points [iterm_xy $iterm]
  }
  set groups [capped_groups $points [lsearch -all $points *] $split_size]
  set count [llength $groups]
  set labels [lrepeat [llength $points] 0]
  set k 0
  foreach group $groups {
    foreach i $group {
      lset labels $i $k
    }
    incr k
  }
  set master [$inst getMaster]
  for {set k 1} {$k < $count} {incr k} {
    set name "[$inst getName]_split_$k"
    set copy [odb::dbInst_create $db_block $master $name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set net [odb::dbNet_create $db_block ${name}_clk]
        $net setSigType CLOCK
        [$copy findITerm $pin] connect $net
      } elseif {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    foreach iterm $loads label $labels {
      if {$label == $k} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy setLocation {*}[lmap v [lindex $points 0] {expr {round($v * $dbu)}}]
    $copy setPlacementStatus PLACED
    incr split_copies
  }
  incr split_gates
}
puts "Clock: $split_gates gates split into $split_copies more copies of at most about $split_size registers"

set clk_net [$db_block findNet clk]
set cfg_net [$db_block findNet cfg_clk]

# Place the core clock taps
# The core is cut into three columns and two rows, and each sixth with loads gets a tap at its centre. Every
# gate, register and SRAM on clk takes the tap of its sixth, a gate by its own registers' centroid, so that
# no tap's tree spans more than a sixth of the core. With one tap for the lanes and one for the front end,
# whose loads lay all over the die, the trees took 120 ps from the tap to the first gate.
set core [$db_block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns 3
set rows 2
set column_width [expr {($core_x1 - $core_x0) / $columns}]
set row_height [expr {($core_y1 - $core_y0) / $rows}]
array set tap_loads {}
foreach iterm [input_loads $clk_net] {
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    set point [centroid [registers_below [output_net $inst]]]
  } else {
    set point [iterm_xy $iterm]
  }
  set column [expr {min($columns - 1, max(0, int(([lindex $point 0] - $core_x0) / $column_width)))}]
  set row [expr {min($rows - 1, max(0, int(([lindex $point 1] - $core_y0) / $row_height)))}]
  lappend tap_loads($column,$row) $iterm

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

# Place each tap at its loads
# A tap stands at the centroid of its loads, a gate counted at its registers' centroid, kept a tenth of a
# sixth's size inside its own sixth. Taps at the sixths' centres left trees of up to four levels for loads
# packed into one corner of a sixth.
proc tap_point {loads column row} {
  global core_x0 core_y0 column_width row_height
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lassign [centroid [registers_below [output_net $inst]]] px py
    } else {
      lassign [iterm_xy $iterm] px py
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set x_low [expr {$core_x0 + ($column + 0.1) * $column_width}]
  set x_high [expr {$core_x0 + ($column + 0.9) * $column_width}]
  set y_low [expr {$core_y0 + ($row + 0.1) * $row_height}]
  set y_high [expr {$core_y0 + ($row + 0.9) * $row_height}]
  return [list [expr {min(max($x, $x_low), $x_high)}] [expr {min(max($y, $y_low), $y_high)}]]
}

# Route the core clock trunk
# An H-tree from the core's centre reaches every tap over about the same length. The pin's chain runs to the
# centre, the centre drives a branch to the middle of each column, and each column's middle drives its two
# taps. The middle column's branch has no length, so its taps come about one stage early, and the balance
# below evens that out.
set centre [free_point [expr {($core_x0 + $core_x1) / 2.0}] [expr {($core_y0 + $core_y1) / 2.0}]]
set clk_taps {}
set column_inputs {}
for {set column 0} {$column < $columns} {incr column} {
  set middle [free_point [expr {$core_x0 + ($column + 0.5) * $column_width}] [lindex $centre 1]]
  set tap_inputs {}
  for {set row 0} {$row < $rows} {incr row} {
    if {![info exists tap_loads($column,$row)]} {
      continue
    }
    set point [free_point {*}[tap_point $tap_loads($column,$row) $column $row]]
    set name clk_tap_${column}_$row
    puts "Clock: clk tap $name [format_xy $point], [llength $tap_loads($column,$row)] loads"
    set tap [add_trunk_buffer $trunk_cell $clk_net $tap_loads($column,$row) $point $name]
    lappend clk_taps $name
    set first [add_chain $trunk_cell $clk_net $tap $middle $point [stages $middle $point] 0 clk_column_${column}_$row]
    lappend tap_inputs [input_of $first]
  }
  if {[llength $tap_inputs] == 0} {
    continue
  }
  set middle_inst [add_trunk_buffer $trunk_cell $clk_net $tap_inputs $middle clk_column_$column]
  set first [add_chain $trunk_cell $clk_net $middle_inst $centre $middle [stages $centre $middle] 1 clk_row_$column]
  lappend column_inputs [input_of $first]
}
set clk_pin [pin_xy clk]
set centre_inst [add_trunk_buffer $trunk_cell $clk_net $column_inputs $centre clk_centre]
set root_first [add_chain $trunk_cell $clk_net $centre_inst $clk_pin $centre [stages $clk_pin $centre] 1 clk_trunk]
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
  if {[regexp {^(cfg_)?clk_(root|trunk|centre|row|column|north|south)} [$inst getName]]} {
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
# The tree builder works only on the listed nets, the taps' outputs, and every gate drives its group of at
# most 40 registers without a tree. Below a tap it builds one tree for the registers and one for the gates
# and SRAMs, with clusters of at most 40 registers or 12 gates within 40 um. The names go in as one plain string,
# since the builder splits it at spaces and would keep a list's braces.
set taps [concat $clk_taps {cfg_clk_tap_north cfg_clk_tap_south}]
set tree_nets {}
foreach tap $taps {
  lappend tree_nets [output_net [$db_block findInst $tap]]
}
set tree_nets [lmap net $tree_nets {$net getName}]
puts "Clock: trees below [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $tree_cell -root_buf $tree_cell \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 40 \
  -macro_clustering_size 12 -macro_clustering_max_diameter 40 -repair_clock_nets -apply_ndr none

# Check that every gate has a clock
foreach inst [$db_block getInsts] {
  if {[is_gate $inst] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    fail "clock: [$inst getName] has no clock"
  }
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

# Drive far registers from beside them
# A register more than far_sink_um from its leaf driver gets a buffer of its own next to it, shared with the
# far registers of the same net within 20 um, so that the balance below sees its real arrival. The reset
# synchronizer's first stage stood 130 um from its leaf buffer, and the timing ECO's buffer there left it
# 18 ps after every other cfg_clk register (run route-4).
set far_buffers 0
foreach inst [$db_block getInsts] {
  if {![is_repeater $inst] && ![is_gate $inst]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver_point [iterm_xy [input_of $inst]]
  set far {}
  foreach iterm [input_loads $net] {
    set load [$iterm getInst]
    if {![[$load getMaster] isBlock] && ![is_repeater $load] && ![is_gate $load] \
      && [distance $driver_point [iterm_xy $iterm]] > $far_sink_um} {
      lappend far $iterm
    }
  }
  while {[llength $far] > 0} {
    set first [iterm_xy [lindex $far 0]]
    set group {}
    set rest {}
    foreach iterm $far {
      if {[distance $first [iterm_xy $iterm]] <= 20.0} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set name clock_far_$far_buffers
    add_buffer $tree_cell $net $group [centroid $group] $name
    puts [format "Clock: %s drives %d registers %.0f um from %s" $name [llength $group] \
      [distance $driver_point [centroid $group]] [$inst getName]]
    incr far_buffers
    set far $rest
  }
}
puts "Clock: $far_buffers buffers beside far registers"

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

  # Hold the target at the first round's latest unit
  # A unit that overshoots would otherwise become the next round's target, and the latest arrival crept up by
  # 12 ps over nine rounds in run route-4.
  if {$round == 0} {
    set target $latest
  }
  array unset added_before
  puts [format "Clock: balance round %d, %d units, mean arrivals %.1f to %.1f ps, step %.1f ps" $round \
    [llength $units] $earliest $latest $balance_step]
  if {$round == 0} {
    foreach pair [lrange [lsort -real -decreasing -index 0 [lmap unit $units mean $means {list $mean [iterm_name [lindex $unit 1 0]]}]] 0 4] {
      puts [format "Clock: latest unit %.1f ps at %s" {*}$pair]
    }
  }
  set added 0
  foreach unit $units mean $means {
    lassign $unit net pins sinks
    set key [iterm_name [lindex $sinks 0]]
    if {[info exists unit_step($key)]} {
      set count [expr {int(($target - $mean) / (1.05 * max($unit_step($key), $balance_step)))}]
    } else {
      set count [expr {int(0.7 * ($target - $mean) / $balance_step)}]
      if {$count == 0 && $target - $mean > 1.3 * $balance_step} {
        set count 1
      }
    }
    if {$count <= 0} {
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
