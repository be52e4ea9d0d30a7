# Timing ECO on the routed database

source flow/lib/common.tcl

read_libraries {SS TT FF}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_dont_use $synth_dont_use
set db_block [ord::get_db_block]

proc report_slack {label} {
  foreach corner {SS FF} {
    puts [format "%s: %s setup %.1f ps (TNS %.1f), hold %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}

# Time with the extracted parasitics
# The placement estimate is made first only to set how the repair estimates the nets that it changes. The
# SPEF then replaces it on every routed net.
estimate_parasitics -placement
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/route.spef
}
report_slack "eco before"

# Record every cell
# A cell counts as changed when its master, its place or the net on any of its pins changes, since pin swaps
# keep the first two.
proc signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

array set before {}
foreach inst [$db_block getInsts] {
  set before([$inst getName]) [signature $inst]
}

proc unchanged {inst} {
  global before
  set name [$inst getName]
  return [expr {[info exists before($name)] && $before($name) eq [signature $inst]}]
}

# Start the incremental global route
# The routed nets keep their guides, and only the nets that the repairs below change are routed again.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Pull the late clock units in
# The balance at the tree works on the placement estimate, which reads the minimum-width trunk slower than the
# routed wires and the short cfg_clk branches less so. The routed tree ended with clk at up to 352.4 ps and
# cfg_clk at up to 360.5 ps at SS (run route-5). With the extracted parasitics, each chain of the balance's
# delay buffers loses one buffer for every delay_step ps by which the latest register below it ends after
# clock_target, and never more than the chain holds. On the route-5 database this took 425 buffers out of 417
# chains, and the estimate of the changed nets put clk at 289.9 to 330.4 ps and cfg_clk at 290.6 to 322.4 ps.
set clock_target 325.0
set delay_step 19.0

proc clock_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return 0.0
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {$path eq "NULL" ? 0.0 : [$path arrival] * 1e12}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc latest_below {net} {
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $master] && [output_net $inst] ne "NULL"} {
      set latest [expr {max($latest, [latest_below [output_net $inst]])}]
    } else {
      set latest [expr {max($latest, [clock_arrival $iterm])}]
    }
  }
  return $latest
}

# Find every chain and the latest register below it
# All arrivals are read before any buffer is taken out, so each chain is judged on the routed tree.
sta::find_timing_cmd 1
set chains {}
foreach inst [$db_block getInsts] {
  if {![string match clock_delay_* [$inst getName]]} {
    continue
  }
  set head_net [[input_iterm $inst] getNet]
  set driver [$head_net getFirstOutput]
  if {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
    continue
  }
  set chain [list $inst]
  set tail $inst
  while {1} {
    set loads {}
    foreach iterm [[output_net $tail] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match clock_delay_* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set tail [[lindex $loads 0] getInst]
    lappend chain $tail
  }
  lappend chains [list $head_net $chain [latest_below [output_net $tail]]]
}

# Take buffers out from each chain's head
set removed_delays 0
set pulled_units 0
foreach item $chains {
  lassign $item head_net chain latest
  set count [expr {min([llength $chain], int(ceil(($latest - $clock_target) / $delay_step)))}]
  if {$count <= 0} {
    continue
  }
  puts [format "eco: %s at %.1f ps, %d of %d delay buffers removed" [[lindex $chain 0] getName] $latest $count \
    [llength $chain]]
  for {set k 0} {$k < $count} {incr k} {
    set member [lindex $chain $k]
    set out_net [output_net $member]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $head_net
      }
    }
    odb::dbInst_destroy $member
    odb::dbNet_destroy $out_net
    incr removed_delays
  }
  incr pulled_units
}
puts "eco: $removed_delays delay buffers removed from $pulled_units clock units"

# Time the changed tree
# The buffers were taken out in the database directly, which leaves the estimator's state behind (EST-0104 at
# the next insertion), so the parasitics are estimated and read again.
estimate_parasitics -placement
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/route.spef
}
report_slack "eco clock"

# Mend clock slew at TT
# The sign-off allows 60 ps of slew at any clock pin at TT. A split judged on the slew that a wire adds at SS
# (more than 25 ps) took neither a slow driver nor a long wire behind one: on the layout of run signoff-15 five
# cfg_clk registers read up to 94.1 ps behind a BUFx2 delay buffer whose own output read 72.9 ps, while 19
# forward_rdata registers got a BUFx12f each. Every clock pin of a register, gate copy or SRAM is now judged by
# its own slew at TT, whatever drives it: delay buffer, tree buffer or gate copy. On that layout this tool's
# extraction gave the same slews at TT as the sign-off's, so the target keeps 2 ps only for the ECO's new routes
# of the clock nets that it changes. A buffer whose own output is over the target is sized up, one size at a time,
# until it is not or the family has no larger size; the driver of a net with a pin over the target is sized
# already from driver_slew_target, since the ECO routes that net again, which took clock_delay_6 from 57.3 to
# 60.7 ps on the build of run eco-3. The pins that are still over then get one buffer (or, behind a gate copy, a
# gate copy, see below) for each group of them that lies within clock_group_um of the group's farthest pin from
# the driver, placed at the group's centre. All pins are judged before any change, and each driver again after
# its own sizing; the buffers and gate copies put in here drive groups within clock_group_um, and their pins are
# judged by the sign-off, not again here.
set clock_slew_target 58.0
set driver_slew_target 50.0
set clock_buffer BUFx4f_ASAP7_75t_SL
set clock_group_um 20.0
set buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set port_buffer BUFx2_ASAP7_75t_R
set dbu [$db_block getDbUnitsPerMicron]
set tt_scene [sta::find_scenes TT]

proc tt_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $::tt_scene max 0 3]
      if {![string is double -strict $slew]} {
        fail "no slew at TT on [get_full_name $pin]: $slew"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc pin_place {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set clock_pins [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */clk] \
  [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]]
set over_nets {}
set over_pins [dict create]
set judged [dict create]
set worst_slew 0.0
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {[dict exists $judged $name]} {
    continue
  }
  dict set judged $name 1
  set slew [tt_slew $pin]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew <= $clock_slew_target} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    fail "$name reads $slew ps of clock slew at TT and has no net"
  }
  set net_name [get_full_name $net]
  if {![dict exists $over_pins $net_name]} {
    lappend over_nets $net
  }
  dict lappend over_pins $net_name $pin
}
puts [format "eco: %d clock pins judged at TT, worst %.1f ps, %d over %.1f ps on %d nets" [dict size $judged] \
  $worst_slew [llength [concat {*}[dict values $over_pins]]] $clock_slew_target [llength $over_nets]]

# Size the drivers first, then group what is still over, and insert every buffer last
# A slew read between two insertions stopped the second with EST-0104, so no slew is read once the first buffer
# is in.
set resized_drivers 0
foreach net $over_nets {
  set net_name [get_full_name $net]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    fail "clock net $net_name has pins over the slew target and no driving pin"
  }
  set driver_cell [get_cells -of_objects $driver]
  set driver_slew [tt_slew $driver]
  set master [get_property $driver_cell ref_name]
  if {$driver_slew > $driver_slew_target && [regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
    set step [lsearch -exact $buffer_sizes $size]
    while {$driver_slew > $driver_slew_target && $step >= 0 && $step < [llength $buffer_sizes] - 1} {
      incr step
      replace_cell $driver_cell [lindex [get_lib_cells */[lindex $buffer_sizes $step]_ASAP7_75t_$flavour] 0]
      set driver_slew [tt_slew $driver]
    }
    puts [format "eco: %s sized from %s to %s, its own clock slew %.1f ps at TT" [get_full_name $driver_cell] \
      $master [get_property $driver_cell ref_name] $driver_slew]
    incr resized_drivers
  } elseif {$driver_slew > $clock_slew_target} {
    puts [format "eco: %s (%s) has %.1f ps of clock slew at TT on its own output and no larger size here" \
      [get_full_name $driver_cell] $master $driver_slew]
  }
}

# Group the pins that are still over, farthest from the driver first
set splits {}
foreach net $over_nets {
  set net_name [get_full_name $net]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  set left {}
  foreach pin [dict get $over_pins $net_name] {
    if {[tt_slew $pin] > $clock_slew_target} {
      lappend left $pin
    }
  }
  lassign [pin_place $driver] driver_x driver_y
  while {[llength $left] > 0} {
    set seed ""
    set farthest -1.0
    foreach pin $left {
      lassign [pin_place $pin] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set seed $pin
      }
    }
    lassign [pin_place $seed] seed_x seed_y
    set group {}
    set rest {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $left {
      lassign [pin_place $pin] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $clock_group_um} {
        lappend group $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      } else {
        lappend rest $pin
      }
    }
    set left $rest
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set names {}
    set slews {}
    foreach pin $group {
      lappend names [get_full_name $pin]
      lappend slews [format %.1f [tt_slew $pin]]
    }
    puts [format "eco: clock net %s split at (%.1f, %.1f), %.1f um from its driver, for %s at %s ps" $net_name $x $y \
      $farthest [join $names ", "] [join $slews ", "]]
    lappend splits [list $net $group $x $y [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
  }
}
# A size changed in the timer leaves the estimator's state behind as well (EST-0104 at the first insertion), so the
# parasitics are estimated and read again before the buffers go in.
if {$resized_drivers > 0} {
  estimate_parasitics -placement
  foreach corner {SS TT FF} {
    read_spef -corner $corner $build_dir/route.spef
  }
}
set split 0
set gate_groups {}
foreach item $splits {
  lassign $item net group x y driver_inst
  if {[string match ICG* [[$driver_inst getMaster] getName]]} {
    lappend gate_groups $item
    continue
  }
  insert_buffer -buffer_cell $clock_buffer -net $net -load_pins $group -location [list $x $y] \
    -buffer_name eco_clkbuf_$split -net_name eco_clknet_$split
  incr split
}

# A gate copy's far group gets a gate copy of its own
# A buffer behind a gate copy adds its delay to the tree's latest branch: on the build of run eco-3 the tone input
# register u_tone_in.g_entry[1].last_q_reg, 44 um from its gate copy, came to 370.8 ps of insertion at SS behind
# such a buffer, against the limit of 350. A copy of the gate, placed at the group's centre, on the same clock,
# enable and test enable nets, drives the group instead, as the tree builder's own gate copies do, so that the
# group keeps its siblings' insertion. The copies are made in the database, so the parasitics are estimated and
# read again afterwards, as after the delay buffers were taken out.
set gate_copies 0
foreach item $gate_groups {
  lassign $item net group x y driver_inst
  set master [$driver_inst getMaster]
  regsub {[^.]*$} [$driver_inst getName] "u_icg_eco_$gate_copies" copy_name
  set copy [odb::dbInst_create $db_block $master $copy_name]
  if {$copy eq "NULL"} {
    fail "gate copy $copy_name could not be made"
  }
  set out_net [odb::dbNet_create $db_block "eco_gclk_$gate_copies"]
  $out_net setSigType CLOCK
  foreach iterm [$driver_inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin_net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND} || $pin_net eq "NULL"} {
      continue
    }
    set copy_iterm [$copy findITerm [$mterm getName]]
    if {[$iterm isOutputSignal]} {
      $copy_iterm connect $out_net
    } else {
      $copy_iterm connect $pin_net
    }
  }
  foreach pin $group {
    set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set load_iterm [$load_inst findITerm [get_property $pin lib_pin_name]]
    $load_iterm disconnect
    $load_iterm connect $out_net
  }
  $copy setOrient [$driver_inst getOrient]
  $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $copy setPlacementStatus PLACED
  puts [format "eco: %s copied as %s at (%.1f, %.1f) for %d clock pins" [$driver_inst getName] $copy_name $x $y \
    [llength $group]]
  incr gate_copies
}
if {$gate_copies > 0} {
  estimate_parasitics -placement
  foreach corner {SS TT FF} {
    read_spef -corner $corner $build_dir/route.spef
  }
}
puts "eco: $resized_drivers clock drivers sized up, $split clock wires split, $gate_copies gate copies added"

# Buffer every data input
# The chains are stitched after the inputs got their buffers, so five scan inputs met a flop's scan input
# directly (run signoff-2). An input whose loads are not one buffer gets a buffer at its pin.
set port_buffers 0
foreach port [get_ports -quiet [all_inputs -no_clocks]] {
  set bterm [$db_block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name eco_input_$port_buffers -net_name eco_input_net_$port_buffers
  puts "eco: [get_full_name $port] buffered"
  incr port_buffers
}
puts "eco: $port_buffers inputs buffered"

# Repair slew and capacitance with the test inputs free
# The scan enable's leaves in lane 0 read 345 ps of slew against 320 at SS in the sign-off (run route-3),
# where this tool's extraction reads 299 ps on the same pins, so the repair keeps a fifth of each limit in hand.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20

# Split the scan enable's new wide leaves
# The repair above judges the nets that it makes on the placement estimate, which reads less than their routes:
# a BUFx24 that it puts before 86 scan enable pins reads up to 330.8 ps of slew at SS and 348.2 ps at FF in the
# sign-off, against the limit of 320 (run eco-5), and the wire, not the driver, sets most of that. So every net
# of the scan enable tree with more than scan_enable_loads sinks, whose driver this stage made or changed, has
# its sinks cut in halves along the longer side of their box until no part holds more than scan_enable_loads,
# and each part gets a buffer of its own at its centre. The tree is held constant in both modes, so these
# buffers sit on no timed path. Every group is found before the first buffer goes in.
set scan_enable_loads 24
set scan_enable_buffer BUFx8_ASAP7_75t_R

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc halve {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit] [halve [lrange $sorted $half end] $limit]]
}

set scan_enable_net [[$db_block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  fail "no net on port scan_en"
}
set tree_nets [list $scan_enable_net]
set scan_enable_groups {}
for {set k 0} {$k < [llength $tree_nets]} {incr k} {
  set net [lindex $tree_nets $k]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set out_net [output_net $inst]
      if {$out_net ne "NULL"} {
        lappend tree_nets $out_net
      }
    }
    lappend sinks $iterm
  }
  set driver [$net getFirstOutput]
  if {[llength $sinks] <= $scan_enable_loads || $driver eq "NULL" || [unchanged [$driver getInst]]} {
    continue
  }
  set items {}
  foreach iterm $sinks {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "scan enable sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName] not found in the timer"
    }
    lappend items [list $pin {*}[iterm_place $iterm]]
  }
  foreach group [halve $items $scan_enable_loads] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    lappend scan_enable_groups [list [$net getName] [lmap item $group {lindex $item 0}] $x $y]
  }
  puts [format "eco: scan enable net %s of %s (%s), %d sinks, cut in %d parts" [$net getName] \
    [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [llength $sinks] \
    [llength [halve $items $scan_enable_loads]]]
}
set scan_enable_buffers 0
foreach group $scan_enable_groups {
  lassign $group net_name pins x y
  set net [sta::find_net $net_name]
  if {$net eq "NULL" || $net eq ""} {
    fail "scan enable net $net_name not found in the timer"
  }
  insert_buffer -buffer_cell $scan_enable_buffer -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name eco_scan_enable_$scan_enable_buffers -net_name eco_scan_enable_net_$scan_enable_buffers
  puts [format "eco: %s at (%.1f, %.1f) for %d scan enable sinks of %s" eco_scan_enable_$scan_enable_buffers \
    $x $y [llength $pins] $net_name]
  incr scan_enable_buffers
}
puts "eco: $scan_enable_buffers scan enable buffers added"
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Repair hold on the functional paths
# The test inputs are held, so the data inputs of the scan flops are timed and setup is kept.
repair_timing -hold -hold_margin 10 -max_buffer_percent 5

# Repair hold on the shift paths
# With both test inputs at 1 only the scan inputs of the flops are timed. Their setup at the core period is
# not a path that the block has, since shift runs at 10 ns, so setup is not held back here.
set_case_analysis 1 [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -allow_setup_violations
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Delay the input ports' short paths
# Every data net is routed again below, and the path from scan_in[11] that the repairs above left at 10 ps
# came to +1.1 ps of hold at FF in the sign-off (run signoff-12), where a top that times the block flat can
# read a few ps less. An input whose hold at FF reads under the target here, in either mode, gets a hold
# buffer between its pin and its port buffer, from HB1 up to HB4, so that it keeps 5 ps after routing and
# extraction. Setup from each port is read in the functional mode first. HB1 alone took 30 ps of setup from
# llr_ready at SS on the route-6 database, so a port with less than 100 ps of setup over the target gets no
# buffer, one with less than 200 ps no more than HB1, and in the functional mode a step beyond HB1 stands
# only if setup stays over the target.
set port_hold_target 20.0
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc port_slack {port path_delay scene} {
  set worst 1e30
  foreach path_end [find_timing_paths -from $port -path_delay $path_delay -scene $scene -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

set data_ports {}
foreach port [get_ports -quiet [all_inputs -no_clocks]] {
  set bterm [$db_block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
    lappend data_ports $port
  }
}
set port_setup [dict create]
foreach port $data_ports {
  dict set port_setup [get_full_name $port] [port_slack $port max SS]
}

set port_delays 0
foreach test_level {1 0} {
  set_case_analysis $test_level [get_ports {test_mode scan_en}]
  foreach port $data_ports {
    set port_name [get_full_name $port]
    set hold [port_slack $port min FF]
    if {$hold >= $port_hold_target} {
      continue
    }
    set setup [dict get $port_setup $port_name]
    if {$setup < $port_hold_target + 100.0} {
      puts [format "eco: %s hold %.1f ps at FF left, with %.1f ps of setup at SS" $port_name $hold $setup]
      continue
    }
    set last_step [expr {$setup < $port_hold_target + 200.0 ? 0 : [llength $hold_cells] - 1}]
    set bterm [$db_block findBTerm $port_name]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell [lindex $hold_cells 0] -net [[$bterm getNet] getName] -location [list $x $y] \
      -buffer_name eco_hold_$port_delays -net_name eco_hold_net_$port_delays
    incr port_delays

    # Find the new buffer on the pin's net
    set inst ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match HB* [[[$iterm getInst] getMaster] getName]]} {
        set inst [get_cells [[$iterm getInst] getName]]
      }
    }
    if {$inst eq ""} {
      fail "no hold buffer found on the net of $port_name"
    }

    set step 0
    while {1} {
      set new_hold [port_slack $port min FF]
      if {$test_level == 0 && $step > 0 && [port_slack $port max SS] < $port_hold_target} {
        incr step -1
        replace_cell $inst [lindex [get_lib_cells */[lindex $hold_cells $step]] 0]
        set new_hold [port_slack $port min FF]
        break
      }
      if {$new_hold >= $port_hold_target || $step == $last_step} {
        break
      }
      incr step
      replace_cell $inst [lindex [get_lib_cells */[lindex $hold_cells $step]] 0]
    }
    puts [format "eco: %s hold %.1f to %.1f ps at FF through %s" $port_name $hold $new_hold \
      [lindex $hold_cells $step]]
  }
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts "eco: $port_delays input ports delayed for hold"

# Repair setup by sizing alone
# Rebuffering would move many cells of a routed design.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Legalize the new and resized cells
# Every other cell is locked, so no routed wire but those of the changed nets needs a new route.
set held {}
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
check_supplies

# Count the changed cells
set changed_cells 0
foreach inst [$db_block getInsts] {
  if {![unchanged $inst]} {
    incr changed_cells
  }
}
puts "eco: $changed_cells cells new, resized, moved or reconnected"

# Give the changed nets global routes
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Clear every signal wire but the unchanged clock nets'
# Routing only the changed nets and their neighbours' nets stopped in the third pass with DRT-1231, on a
# pin of an unchanged flop whose net was rerouted beside new cells (run eco-2). Every data net is routed
# again along its kept or new guides instead. A clock net whose cells are all unchanged keeps its wires,
# since the full reroute lengthened leaf wires to 62.4 ps of clock slew at TT (run signoff-3).
# The clock trunks' wide wires are cleared too and routed again along their kept guides, as in the routing stage.
# Kept, the router still moved them, and two of the moved wires stood 0.032 um from a signal jog on M6 where the
# technology LEF's spacing table asks 0.072 um beside a wire wider than 0.033 um (run signoff-10); its own count
# was 0. The threshold-swap stage puts back each trunk wire of the routing stage that still fits.
set cleared 0
set kept_clocks 0
set cleared_trunks 0
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    incr cleared_trunks
  } elseif {[$net getSigType] eq "CLOCK"} {
    set changed 0
    foreach iterm [$net getITerms] {
      if {![unchanged [$iterm getInst]]} {
        set changed 1
        break
      }
    }
    if {!$changed} {
      incr kept_clocks
      continue
    }
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco: wires of $cleared nets cleared, $kept_clocks clock nets kept"
puts "eco: $cleared_trunks of them clock trunks"
if {$cleared_trunks == 0} {
  fail "no clock trunk net found"
}

# Save the database for the ECO's routing stage
# The detailed router runs in a session of its own, as after global routing.
write_db $build_dir/eco_global.odb


