# Threshold swap ECO

source flow/lib/common.tcl

read_libraries {SS FF}
read_db $build_dir/eco.odb
set db_block [ord::get_db_block]

# Hold every routed wire
# The global router's incremental end removes the detailed wires of every net that it marks, which left 19
# nets without a wire (run signoff-3). Every routed signal net's wire is therefore copied to a holder net
# first and given back afterwards, since a flavour swap keeps every pin where it was. The holders are made
# before the timer's parasitics exist, which stop on a net made later (EST-0104).
set held_wires {}
foreach net [$db_block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set holder [odb::dbNet_create $db_block "eco_vt_hold_[llength $held_wires]"]
    [odb::dbWire_create $holder] append [$net getWire]
    lappend held_wires $net $holder
  }
}
puts "eco_vt: wires of [expr {[llength $held_wires] / 2}] nets held"

set_parasitics
set_dont_use $synth_dont_use

proc report_slack {label} {
  foreach corner {SS FF} {
    puts [format "%s: %s setup %.1f ps (TNS %.1f), hold %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}

# Time with the ECO stage's extracted parasitics
# The constraints are read after the SPEF, as sign-off reads them. Their port budgets count from the register
# nearest the mean clock arrival when they are read, and read before the SPEF they took one whose extracted
# arrival was 16.4 ps later than sign-off's choice at FF, so that a scan input read +4.9 ps of hold here and
# -6.5 ps at sign-off (run signoff-6). With two corners loaded the register is the one nearest the mean at both.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco.spef
}
set ::clock_tree_built 1
read_constraints func
report_slack "eco_vt before"

# Record every master
array set before {}
foreach inst [$db_block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

# Swap thresholds on the setup misses
# The flavours of a cell share its footprint and pins, so no wire moves and the SPEF stays valid. The ECO
# stage's full routing left one path 0.9 ps short at SS (run route-4).
# A resized cell marks its nets for the global router, which needs an incremental session to take them.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_timing -setup -setup_margin 3 -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down

# Swap thresholds on the capture clock of the hold misses
# A hold miss left after the ECO stage's repair is mended without new wires: a buffer with a slower flavour on the
# capture register's clock path, nearest the register first, takes the fast one (SLVT), so that the register
# clocks earlier. A swap stands only if the endpoint gains, no hold slack in the design gets worse than before,
# and setup at SS stays at least 2 ps or where it was. Swaps go on until every hold slack is at least 3 ps at
# SS and FF or the worst endpoint has no buffer left to swap.
set hold_margin 3.0
proc worst_hold {} {
  return [expr {min([sta::worst_slack -scene SS -min], [sta::worst_slack -scene FF -min])}]
}
proc endpoint_hold {pin} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}
set hold_swaps 0
set hold_stuck {}
for {set round 0} {$round < 100} {incr round} {
  set worst [worst_hold]
  if {$worst >= $hold_margin} {
    break
  }
  set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set endpoint [[$path_end path] pin]
  set endpoint_name [get_full_name $endpoint]
  if {$endpoint_name in $hold_stuck} {
    break
  }
  # A path end lasts only until the next search, so the clock path's pins are taken first.
  set clock_pins [[$path_end target_clk_path] pins]
  set before_endpoint [endpoint_hold $endpoint]
  set setup_floor [expr {min([sta::worst_slack -scene SS -max], 2.0)}]
  set fixed 0
  foreach pin $clock_pins {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![regexp {^(BUFx[0-9]+f?_ASAP7_75t_)(L|R)$} $master -> stem]} {
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */${stem}SL] 0]
    set after_endpoint [endpoint_hold $endpoint]
    if {$after_endpoint > $before_endpoint + 0.1 && [worst_hold] >= $worst - 0.01 && \
        [sta::worst_slack -scene SS -max] >= $setup_floor} {
      puts [format "eco_vt: %s to %sSL, %s hold %.1f to %.1f ps" [get_full_name $inst] $stem $endpoint_name \
        $before_endpoint $after_endpoint]
      incr hold_swaps
      set fixed 1
      break
    }
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
  }
  if {!$fixed} {
    lappend hold_stuck $endpoint_name
    puts [format "eco_vt: no threshold swap mends the hold of %s (%.1f ps)" $endpoint_name $before_endpoint]
  }
}
puts "eco_vt: $hold_swaps clock buffers swapped for hold"

# Swap thresholds back where setup has room
# Logic power at TT is over its goal (57 mW), and a cell's slower flavour draws less: at TT the kit's SLVT NAND2x1
# takes about 6% more energy a transition than its LVT twin, which takes about 5% more than the RVT one, besides
# leaking more. A logic cell whose every path has at least recover_slack ps of setup at SS takes the next slower
# flavour (SLVT to LVT, LVT to RVT), twice over. After each pass every path that then ends under recover_floor ps
# at SS gives its swapped cells back, until none does. Registers, clock gates, SRAMs, the clock network's cells and
# the cells on a path from an input or to an output keep their flavour, so that the clock tree, the boundary
# timing and the views' port paths stay as they were. The worst setup at SS and the worst hold at SS and FF may
# not get worse: the swapped cells near a path that got worse are given back, round after round, and if that does
# not restore it, every swap of this step is taken back. Without the rounds, 0.3 ps less setup at SS took back
# every swap (run eco-4).
set recover_slack 80.0
set recover_floor 30.0
set slower_flavour {SL L L R}
set setup_before [sta::worst_slack -scene SS -max]
set hold_before [worst_hold]

set kept_cells [dict create]
foreach cell [concat [get_fanin -to [all_outputs] -flat -only_cells] [get_fanout -from [all_inputs -no_clocks] -flat -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} {
    dict set kept_cells [$inst getName] 1
  }
}
proc recover_candidate {inst} {
  global kept_cells
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(SL|L)$} $master] || [regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC|TAPCELL|FILLER|DECAP|TIE)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {![dict exists $kept_cells [$inst getName]]}]
}
proc cell_setup_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      fail "no setup slack on [get_full_name $pin]: $slack"
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

set recovered [dict create]
set all_cells [get_cells *]
for {set pass 0} {$pass < 2} {incr pass} {
  set swapped_now [dict create]
  foreach cell $all_cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![recover_candidate $inst] || [cell_setup_slack $cell] < $recover_slack} {
      continue
    }
    dict set swapped_now [$inst getName] [list $cell [[$inst getMaster] getName]]
  }
  dict for {name item} $swapped_now {
    lassign $item cell master
    regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour
    replace_cell $cell [lindex [get_lib_cells */${stem}[dict get $slower_flavour $flavour]] 0]
    if {![dict exists $recovered $name]} {
      dict set recovered $name [list $cell $master]
    }
  }
  set given_back 0
  for {set round 0} {$round < 50} {incr round} {
    set back 0
    foreach path_end [find_timing_paths -path_delay max -scene SS -slack_max $recover_floor -group_path_count 100000 \
        -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL" || ![dict exists $swapped_now [$inst getName]]} {
          continue
        }
        set name [$inst getName]
        lassign [dict get $swapped_now $name] cell master
        if {[get_property $cell ref_name] ne $master} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          incr back
        }
      }
    }
    incr given_back $back
    if {$back == 0} {
      break
    }
  }
  puts [format "eco_vt: power pass %d, %d cells to a slower flavour, %d given back" $pass [dict size $swapped_now] \
    $given_back]
}

# Give back the swapped cells near the paths that got worse
# A swapped cell off a path still changes it: its input pin loads one of the path's nets with another capacitance,
# or it drives another input of a cell on the path, whose output slew is the worst over all its inputs. Each round
# gives back the swapped cells that load a net of a worse path or lie within depth levels of the fan-in of its
# cells' inputs, and goes one level deeper when a round finds none.
proc give_back_near {path_ends depth} {
  global recovered
  set near {}
  foreach path_end $path_ends {
    set inputs {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        lappend near {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
          -filter "direction == input"]]
      } else {
        lappend inputs {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
      }
    }
    if {[llength $inputs] > 0} {
      lappend near {*}[get_fanin -to $inputs -flat -only_cells -levels $depth]
    }
  }
  set back 0
  foreach cell $near {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![dict exists $recovered [$inst getName]]} {
      continue
    }
    lassign [dict get $recovered [$inst getName]] cell master
    if {[get_property $cell ref_name] ne $master} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr back
    }
  }
  return $back
}
set setup_after [sta::worst_slack -scene SS -max]
set hold_after [worst_hold]
set near_back 0
set depth 1
for {set round 0} {$round < 20 && $depth <= 4} {incr round} {
  set path_ends {}
  if {$setup_after < $setup_before - 0.05} {
    lappend path_ends {*}[find_timing_paths -path_delay max -scene SS -slack_max [expr {$setup_before - 0.05}] \
      -group_path_count 1000 -endpoint_path_count 1]
  }
  if {$hold_after < $hold_before - 0.05} {
    foreach corner {SS FF} {
      lappend path_ends {*}[find_timing_paths -path_delay min -scene $corner -slack_max [expr {$hold_before - 0.05}] \
        -group_path_count 1000 -endpoint_path_count 1]
    }
  }
  if {[llength $path_ends] == 0} {
    break
  }
  set back [give_back_near $path_ends $depth]
  incr near_back $back
  set setup_after [sta::worst_slack -scene SS -max]
  set hold_after [worst_hold]
  puts [format "eco_vt: near round %d at depth %d, %d cells given back, setup %.1f ps at SS, hold %.1f ps" $round \
    $depth $back $setup_after $hold_after]
  if {$back == 0} {
    incr depth
  }
}

# Keep the swaps only if no worst slack got worse
if {$setup_after < $setup_before - 0.05 || $hold_after < $hold_before - 0.05} {
  puts [format "eco_vt: power swaps taken back, setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps" $setup_before \
    $setup_after $hold_before $hold_after]
  dict for {name item} $recovered {
    lassign $item cell master
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
} else {
  set net_swaps 0
  dict for {name item} $recovered {
    lassign $item cell master
    if {[get_property $cell ref_name] ne $master} {
      incr net_swaps
    }
  }
  puts [format "eco_vt: %d cells on a slower flavour for power, %d given back near worse paths" $net_swaps \
    $near_back]
  puts [format "eco_vt: setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps" $setup_before $setup_after $hold_before \
    $hold_after]
}

# Give the fast flavour to the drivers of slow nets
# The kit's Liberty limits the slew at every cell input to 320 ps at each corner, and the sign-off checks it with
# the test inputs free. A logic cell whose net has an input pin over slew_target ps at SS or FF takes its fastest
# flavour (SLVT), which keeps its footprint and pins, so that no wire moves. On the build of run signoff-18 an
# AND5x1_ASAP7_75t_R drove the enable of a tone buffer clock gate and of four copies of it over 60 um, and read
# 329.5 ps at the farthest at SS, in the sign-off and here alike; its SLVT flavour read 240.1 ps.
set slew_target 300.0
unset_case_analysis [get_ports {test_mode scan_en}]
proc input_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach scene {SS FF} {
      foreach rf {rise fall} {
        set slew [$vertex slew_scenes_string $rf [sta::find_scenes $scene] max 0 3]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
  }
  return $worst
}
set slow_drivers [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [input_slew $pin]
  if {$slew <= $slew_target} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [expr {$net eq "" ? "" : [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]}]
  if {$driver eq ""} {
    puts [format "eco_vt: %s reads %.1f ps of slew and has no driving cell" [get_full_name $pin] $slew]
    continue
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {![dict exists $slow_drivers $name] || [lindex [dict get $slow_drivers $name] 0] < $slew} {
    dict set slow_drivers $name [list $slew $cell]
  }
}
set fast_swaps 0
dict for {name item} $slow_drivers {
  lassign $item slew cell
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $base]} {
    puts [format "eco_vt: %s (%s) drives a net at %.1f ps of slew and keeps its flavour" $name $master $slew]
    continue
  }
  set fast [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
  if {$fast eq ""} {
    puts [format "eco_vt: %s (%s) drives a net at %.1f ps of slew and has no SLVT flavour" $name $master $slew]
    continue
  }
  replace_cell $cell $fast
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set after 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set after [expr {max($after, [input_slew $pin])}]
  }
  puts [format "eco_vt: %s from %s to SLVT for slew, %.1f to %.1f ps" $name $master $slew $after]
  incr fast_swaps
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts [format "eco_vt: %d drivers of slow nets on SLVT, setup %.1f ps at SS, hold %.1f ps" $fast_swaps \
  [sta::worst_slack -scene SS -max] [worst_hold]]
global_route -end_incremental

# Give back the held wires
# A wire that is still there must equal its copy in length and number of shapes.
proc wire_signature {wire} {
  return [list [$wire length] [$wire count]]
}
set restored 0
foreach {net holder} $held_wires {
  if {[$net getWire] eq "NULL"} {
    [odb::dbWire_create $net] append [$holder getWire]
    puts "eco_vt: wire of [$net getName] given back"
    incr restored
  } elseif {[wire_signature [$net getWire]] ne [wire_signature [$holder getWire]]} {
    fail "the wire of [$net getName] changed in the threshold swap"
  }
  odb::dbNet_destroy $holder
}
puts "eco_vt: $restored wires given back"

# Put back trunk wires that the ECO's routing moved
# The ECO keeps the wires of clock nets whose cells it leaves alone, yet its detailed routing moved 11 of the 12
# nets with the trunk's wide rule, clk_root_out from 106 um of wide M6 to 103 um of M2, and the trunk to the taps
# took 23 ps more (run signoff-7). The routed database's wire of such a net is put back where no wire of the ECO
# lies within the rule's spacing of it (scripts/trunk_wires.py) and the net's pins are the same as after routing.
set routed_def $build_dir/eco_vt_routed.def
set wires_def $build_dir/eco_vt_wires.def
set script [open $build_dir/eco_vt_routed.tcl w]
puts $script "read_db $build_dir/route.odb\nwrite_def $routed_def"
close $script
exec openroad -no_init -no_splash -threads 1 -exit $build_dir/eco_vt_routed.tcl >@ stdout 2>@ stderr
write_def $wires_def
set verdicts [exec python3 scripts/trunk_wires.py $routed_def $wires_def]
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build_dir/route.odb
set routed_block [[$routed_db getChip] getBlock]
proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $names]
}
set restored_trunks 0
foreach line [split $verdicts "\n"] {
  if {[regexp {^keep (\S+) (.*)$} $line -> name reason]} {
    puts "eco_vt: trunk wire of $name left as routed by the ECO, since $reason lies within its spacing"
    continue
  }
  if {![regexp {^restore (\S+)$} $line -> name]} {
    fail "unread line from scripts/trunk_wires.py: $line"
  }
  set net [$db_block findNet $name]
  set routed_net [$routed_block findNet $name]
  if {[pin_names $net] ne [pin_names $routed_net]} {
    puts "eco_vt: trunk wire of $name left as routed by the ECO, since its pins changed"
    continue
  }
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append [$routed_net getWire]
  puts "eco_vt: trunk wire of $name put back as routed"
  incr restored_trunks
}
odb::dbDatabase_destroy $routed_db
file delete $routed_def $build_dir/eco_vt_routed.tcl
puts "eco_vt: $restored_trunks trunk wires put back"

# Mend gaps in clock wires, and check the result on a DEF written again
source flow/lib/clock_gaps.tcl
write_def $wires_def
lassign [mend_clock_gaps $wires_def $db_block] checked mended open
puts "eco_vt: $checked clock nets checked, $mended gaps mended"
if {[llength $open]} {
  fail "clock nets left open: $open"
}
write_def $wires_def
lassign [mend_clock_gaps $wires_def $db_block 0] checked left open
if {$left > 0 || [llength $open]} {
  fail "$left gaps in clock wires after mending"
}
file delete $wires_def

# Check that only flavours changed
set swapped 0
foreach inst [$db_block getInsts] {
  set old $before([$inst getName])
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $old ""] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new ""]} {
    fail "[$inst getName] changed from $old to $new, not only its threshold flavour"
  }
  incr swapped
}
puts "eco_vt: $swapped cells swapped to another threshold flavour"

report_slack "eco_vt after"
finish_stage eco_vt $build_dir/eco_vt.odb

# Extract the final wires
# The trunk wires put back and the runs added to clock nets change the parasitics, so the stage writes its own
# SPEF, which the views and the project's checks read. Extraction drops the router's patches from the database
# in memory (see the routing stage), so it runs on the written database in a session of its own.
set script [open $build_dir/eco_vt_extract.tcl w]
puts $script "read_db $build_dir/eco_vt.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_vt.spef"
close $script
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $build_dir/eco_vt_extract.tcl >@ stdout 2>@ stderr
file delete $build_dir/eco_vt_extract.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco_vt.spef
}
report_slack "eco_vt extracted"
