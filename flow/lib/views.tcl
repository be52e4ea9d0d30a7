# Abstract, netlist and pin order

source flow/lib/common.tcl

set views_dir $::env(VIEWS)
file mkdir $views_dir/work
read_db $build_dir/final/$design.odb
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set die [$db_block getDieArea]
set title "# Written by make views"

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Write the netlist
write_verilog $views_dir/$design.v

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views_dir/work/$design.lef
set handle [open $views_dir/work/$design.lef]
set abstract [split [read $handle] "\n"]
close $handle

# Collect the M8 and M9 straps
# write_abstract_lef gives the supplies their M9 straps alone and covers M8 and M9 whole with obstructions, so the
# top grid could land on neither layer. The straps of both layers are written as pin shapes here instead.
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$db_block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M8 M9}} {
        continue
      }
      lappend straps($net) [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  set straps($net) [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -unique $straps($net)]]]]
  if {[llength $straps($net)] == 0} {
    fail "$net has no strap on M8 or M9"
  }
}

# Rewrite the supply pins and obstructions
# Obstructions stay on M1 to M7 only, because M8 and M9 hold nothing but the supply straps.
set kept {}
set skip 0
set in_obstruction 0
set keep_layer 1
foreach line $abstract {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> net]} {
    set skip 1
    continue
  }
  if {$skip} {
    if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
      set skip 0
    }
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    foreach net {VDD VSS} {
      lappend kept "  PIN $net" "    DIRECTION INOUT ;" "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;" "    PORT"
      set layer ""
      foreach strap $straps($net) {
        lassign $strap strap_layer x0 y0 x1 y1
        if {$strap_layer ne $layer} {
          lappend kept "      LAYER $strap_layer ;"
          set layer $strap_layer
        }
        lappend kept "        RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
      }
      lappend kept "    END" "  END $net"
    }
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
    set keep_layer [regexp {^M[1-7]$} $layer]
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep_layer 1
  }
  if {$keep_layer} {
    lappend kept $line
  }
}
if {[lsearch -exact $kept "  PIN VDD"] < 0} {
  fail "the abstract has no obstruction section to put the supply pins ahead of"
}
set handle [open $views_dir/$design.lef w]
puts $handle $title
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "views: abstract written with [llength $straps(VDD)] VDD and [llength $straps(VSS)] VSS strap shapes"

# Write the pin order
# Pins are counted from the south or west end of each edge, as in the pin order file of the floorplan.
set rows {}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set layers [lsort -unique [join [lmap bpin [$bterm getBPins] {
    lmap shape [$bpin getBoxes] {[$shape getTechLayer] getName}
  }]]]
  if {[llength $layers] != 1} {
    fail "pin [$bterm getName] has shapes on [join $layers] instead of one layer"
  }
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    fail "pin [$bterm getName] touches no edge of the die"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$edge in {west east}} {
    set along $y
    set width [expr {[$box yMax] - [$box yMin]}]
  } else {
    set along $x
    set width [expr {[$box xMax] - [$box xMin]}]
  }
  lappend rows [list $edge $along [$bterm getName] $layers $x $y $width]
}
set handle [open $views_dir/$design.pins w]
puts $handle $title
puts $handle "# edge order pin layer x_um y_um width_um"
foreach edge {west east north south} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y width
    puts $handle [format "%-5s %3d %-16s %s %9s %9s %s" $edge [incr order] $name $layer [microns $x] [microns $y] [microns $width]]
  }
  puts "views: $order pins on the $edge edge"
}
close $handle
