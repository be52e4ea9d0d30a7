# Pin placement from the pin order file

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set die [$db_block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pin_depth 0.192

# Expand a line of the order file into pin names
proc expand_pins {text} {
  if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $text -> bus first last]} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
    return $names
  }
  return [list $text]
}

# Track origin and pitch across an edge
proc edge_tracks {edge layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$edge in {west east}} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Place one group on tracks
proc place_group {edge layer_name names first pitch} {
  global die die_width die_height dbu pin_depth placed
  lassign [edge_tracks $edge $layer_name] origin step
  set pitch_dbu [expr {round($pitch * $dbu)}]
  if {$pitch_dbu % $step != 0} {
    fail "pin pitch $pitch on $layer_name is not a whole number of tracks"
  }
  set track [expr {round(($first * $dbu - $origin) / double($step))}]
  set position [expr {$origin + $track * $step}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($dbu)}]
  set inset [expr {$pin_depth / 2}]

  foreach name $names {
    set along [expr {$position / double($dbu)}]
    switch $edge {
      west {
        set location [list $inset $along]
      }
      east {
        set location [list [expr {$die_width - $inset}] $along]
      }
      south {
        set location [list $along $inset]
      }
      north {
        set location [list $along [expr {$die_height - $inset}]]
      }
    }
    if {$edge in {west east}} {
      set size [list $pin_depth $width]
    } else {
      set size [list $width $pin_depth]
    }
    if {[$::db_block findBTerm $name] == "NULL"} {
      fail "pin $name in the order file is not a port of the block"
    }
    if {[info exists placed($name)]} {
      fail "pin $name is listed twice"
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    set placed($name) [list $edge $layer_name $along]
    incr position $pitch_dbu
  }
  set low [expr {$origin + $track * $step}]
  set high [expr {$position - $pitch_dbu}]
  if {$low < 0 || $high > [expr {$edge in {west east} ? [$die yMax] : [$die xMax]}]} {
    fail "a group on the $edge edge runs past the die"
  }
  return [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Read the order file into groups
set order_file flow/$::env(BLOCK)/pins.cfg
set channel [open $order_file]
set groups {}
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line == "" || [string index $line 0] == "#"} {
    continue
  }
  switch [lindex $line 0] {
    edge {
      set edge [lindex $line 1]
      set layer($edge) [lindex $line 2]
    }
    group -
    mirror {
      lappend groups [list $edge $line {}]
    }
    default {
      lset groups end 2 [concat [lindex $groups end 2] [expand_pins $line]]
    }
  }
}
close $channel

# Place each group
set spans {}
foreach group $groups {
  lassign $group edge line names
  switch [lindex $line 0] {
    group {
      set pitch [lindex $line [expr {[lsearch $line pitch] + 1}]]
      set length [expr {([llength $names] - 1) * $pitch}]
      if {[lindex $line 1] == "start"} {
        set first [lindex $line 2]
      } else {
        set first [expr {$pin_anchor([lindex $line 2]) - $length / 2.0}]
      }
      set span [place_group $edge $layer($edge) $names $first $pitch]
      puts [format "Pins: %3d on the %-5s edge (%s) from %8.3f to %8.3f um" \
        [llength $names] $edge $layer($edge) {*}$span]
      lappend spans [list $edge {*}$span]
    }
    mirror {
      lassign [lrange $line 1 3] from_edge from_prefix to_prefix
      if {$edge != "south" || $from_edge != "north"} {
        fail "only the south edge can mirror the north edge"
      }
      set count 0
      foreach name [array names placed] {
        lassign $placed($name) pin_edge pin_layer along
        if {$pin_edge != $from_edge || [string first $from_prefix $name] != 0} {
          continue
        }
        set twin $to_prefix[string range $name [string length $from_prefix] end]
        if {[$db_block findBTerm $twin] == "NULL"} {
          fail "$name has no twin $twin"
        }
        set width [expr {[[[ord::get_db_tech] findLayer $pin_layer] getWidth] / double($dbu)}]
        place_pin -pin_name $twin -layer $pin_layer -location [list $along [expr {$pin_depth / 2}]] \
          -pin_size [list $width $pin_depth]
        set placed($twin) [list $edge $pin_layer $along]
        incr count
      }
      puts "Pins: $count on the $edge edge, each below its $from_prefix twin"
    }
  }
}

# Groups on one edge must not overlap
foreach a $spans {
  foreach b $spans {
    if {$a != $b && [lindex $a 0] == [lindex $b 0] && [lindex $a 1] <= [lindex $b 2] && [lindex $b 1] <= [lindex $a 2]} {
      fail "pin groups overlap on the [lindex $a 0] edge"
    }
  }
}

# Every port must be placed
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists placed([$bterm getName])]} {
    fail "port [$bterm getName] is missing from $order_file"
  }
}
puts "Pins: [array size placed] placed from $order_file"
