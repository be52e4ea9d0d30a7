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

set ::clock_tree_built 1
read_constraints func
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
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco.spef
}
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
