# Gaps in clock wires
# The ECO stage's detailed routing keeps the clock wires but may route a piece of one again, and on three trunk
# nets of the route-5 layout it left a piece out: a zero-length wire stood where a 2.5 to 37 um run of M6 or M7
# had been, the router reported no violation, and the nets were open (run signoff-6). The clock wires are read
# back from a DEF, each net's shapes are joined where they touch, and a net in more than one piece gets the
# shortest straight run, on one layer in its direction, that joins two of its pieces. The run has the layer's
# own width, since a trunk's wide rule asks for more spacing than the wires that the ECO routed beside the gap
# may leave (on the route-5 layout one M6 wire runs 32 nm from the wide wire's edge).

proc gap_union_find {parent i} {
  upvar $parent p
  while {$p($i) != $i} {
    set p($i) $p($p($i))
    set i $p($i)
  }
  return $i
}

# Shapes of one net: {layers x1 y1 x2 y2}, with a via as one point on its two layers
proc gap_shapes {lines} {
  set shapes {}
  foreach line $lines {
    set line [string trim [regsub {^\+ ROUTED|^NEW} [string trim $line] ""]]
    set line [string trimright $line " ;"]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(?:TAPER\s+)?(.*)$} $line -> layer rest]} {
      error "unparsed wire line: $line"
    }
    set points {}
    while {[regexp {^\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*(.*)$} $rest -> x y rest]} {
      if {$x eq "*"} {
        set x [lindex $points end-1]
      }
      if {$y eq "*"} {
        set y [lindex $points end]
      }
      lappend points $x $y
    }
    set rest [string trim $rest]
    if {[llength $points] == 0} {
      error "unparsed wire line: $line"
    }
    if {[llength $points] == 4} {
      lappend shapes [list $layer {*}$points]
    } else {
      lassign $points x y
      lappend shapes [list $layer $x $y $x $y]
    }
    if {[regexp {^RECT} $rest] || $rest eq ""} {
      continue
    }
    if {[regexp {^VIA([0-9])([0-9])} $rest -> low high]} {
      lassign [lrange $points end-1 end] x y
      lappend shapes [list [list M$low M$high] $x $y $x $y]
      continue
    }
    error "unparsed wire line: $line"
  }
  return $shapes
}

proc gap_touch {a b} {
  lassign $a la ax1 ay1 ax2 ay2
  lassign $b lb bx1 by1 bx2 by2
  set shared 0
  foreach layer $la {
    if {$layer in $lb} {
      set shared 1
    }
  }
  if {!$shared} {
    return 0
  }
  return [expr {min($ax1, $ax2) <= max($bx1, $bx2) && min($bx1, $bx2) <= max($ax1, $ax2) && \
    min($ay1, $ay2) <= max($by1, $by2) && min($by1, $by2) <= max($ay1, $ay2)}]
}

# Pieces of a net: a list of lists of shape indices
proc gap_pieces {shapes} {
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[gap_touch [lindex $shapes $i] [lindex $shapes $j]]} {
        set parent([gap_union_find parent $i]) [gap_union_find parent $j]
      }
    }
  }
  set pieces {}
  for {set i 0} {$i < $count} {incr i} {
    dict lappend pieces [gap_union_find parent $i] $i
  }
  return [dict values $pieces]
}

# The shortest straight run on one layer between the end points of two pieces
proc gap_bridge {shapes pieces} {
  set best {}
  for {set a 0} {$a < [llength $pieces]} {incr a} {
    for {set b [expr {$a + 1}]} {$b < [llength $pieces]} {incr b} {
      foreach i [lindex $pieces $a] {
        lassign [lindex $shapes $i] li xi1 yi1 xi2 yi2
        foreach j [lindex $pieces $b] {
          lassign [lindex $shapes $j] lj xj1 yj1 xj2 yj2
          foreach layer $li {
          if {$layer ni $lj || $layer eq "M1"} {
            continue
          }
          # Even layers run horizontally and odd ones vertically
          set horizontal [expr {[string range $layer 1 end] % 2 == 0}]
          foreach {px py} [list $xi1 $yi1 $xi2 $yi2] {
            foreach {qx qy} [list $xj1 $yj1 $xj2 $yj2] {
              if {$horizontal ? $py != $qy : $px != $qx} {
                continue
              }
              set length [expr {abs($px - $qx) + abs($py - $qy)}]
              if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $layer $px $py $qx $qy $a $b]
              }
            }
          }
          }
        }
      }
    }
  }
  return $best
}

proc mend_clock_gaps {def_file block {apply 1}} {
  set handle [open $def_file]
  set in_nets 0
  set name ""
  set nets {}
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    # A net's header runs over several lines when it has many pins, so USE CLOCK may come after the name's line.
    if {[regexp {^\s+- (\S+)} $line -> net_name]} {
      set name $net_name
      set clock 0
      set lines {}
    }
    if {$name eq ""} {
      continue
    }
    if {[regexp {\+ USE CLOCK} $line]} {
      set clock 1
    }
    if {[regexp {^\s+(\+ ROUTED|NEW) } $line]} {
      lappend lines $line
    }
    if {[regexp {;\s*$} $line]} {
      if {$clock} {
        dict set nets $name $lines
      }
      set name ""
    }
  }
  close $handle
  if {!$in_nets} {
    error "no NETS section in $def_file"
  }
  set mended 0
  set open {}
  dict for {name lines} $nets {
    set shapes [gap_shapes $lines]
    set pieces [gap_pieces $shapes]
    while {[llength $pieces] > 1} {
      set bridge [gap_bridge $shapes $pieces]
      if {$bridge eq ""} {
        lappend open $name
        break
      }
      lassign $bridge length layer x1 y1 x2 y2
      puts [format "eco_vt: %s open, %.3f um of %s added from %.3f %.3f to %.3f %.3f" $name [expr {$length / 1000.0}] \
        $layer [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
      if {$apply} {
        set net [$block findNet $name]
        set tech_layer [[[ord::get_db] getTech] findLayer $layer]
        set holder [odb::dbNet_create $block "eco_vt_gap_$mended"]
        set wire [odb::dbWire_create $holder]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $tech_layer ROUTED
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
        $encoder end
        [$net getWire] append $wire
        odb::dbNet_destroy $holder
      }
      incr mended
      lappend shapes [list $layer $x1 $y1 $x2 $y2]
      set pieces [gap_pieces $shapes]
    }
  }
  return [list [dict size $nets] $mended $open]
}
