# Bump feed points for the IR analysis

# Read the grid
set database $::env(DATABASE)
set output $::env(OUTPUT)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "bump_sources: die %.3f x %.3f um" $die_width $die_height]

# Bump array
# Each rail has bumps on a 50 um grid centred on the die, and the VSS grid
# is offset from the VDD grid by 25 um in x and y. A bump is a 16 um pad, so
# every M9 strap of its net under the pad takes a feed point at the pad's
# centre line and 6 um to either side.
set pitch 50.0
set pad 16.0
set offsets {VDD 0.0 VSS 25.0}

# Find the M9 straps of each supply net
proc m9_straps {net_name} {
  global block dbu
  set straps {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "bump_sources: FAIL, no net $net_name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $straps
}

set lines {}
dict for {net offset} $offsets {
  set straps [m9_straps $net]
  if {[llength $straps] == 0} {
    puts "bump_sources: FAIL, $net has no M9 straps"
    exit 1
  }

  # Centre both arrays together on the die
  set columns [expr {int(floor(($die_width - $pad - $pitch / 2) / $pitch)) + 1}]
  set rows [expr {int(floor(($die_height - $pad - $pitch / 2) / $pitch)) + 1}]
  set x0 [expr {($die_width - ($columns - 1) * $pitch - $pitch / 2) / 2.0 + $offset}]
  set y0 [expr {($die_height - ($rows - 1) * $pitch - $pitch / 2) / 2.0 + $offset}]
  set points {}
  set bumps 0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set bx [expr {$x0 + $i * $pitch}]
      set by [expr {$y0 + $j * $pitch}]
      if {$bx + $pad / 2 > $die_width || $by + $pad / 2 > $die_height} {
        continue
      }
      set fed 0
      foreach strap $straps {
        lassign $strap sx sy0 sy1
        if {abs($sx - $bx) > $pad / 2} {
          continue
        }
        foreach dy {-6.0 0.0 6.0} {
          set y [expr {$by + $dy}]
          if {$y > $sy0 && $y < $sy1} {
            lappend points [format {["M9", %.3f, %.3f]} $sx $y]
            incr fed
          }
        }
      }
      if {$fed == 0} {
        puts [format "bump_sources: FAIL, the %s bump at (%.1f, %.1f) covers no M9 strap" $net $bx $by]
        exit 1
      }
      incr bumps
    }
  }
  puts "bump_sources: $net has $bumps bumps and [llength $points] feed points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}

# Write the configuration part
set handle [open $output w]
puts $handle "# Bump feed points, written by scripts/bump_sources.tcl from the floorplan database; do not edit"
puts $handle ""
puts $handle "\[power\]"
puts $handle [join $lines "\n"]
close $handle
puts "bump_sources: wrote $output"
