# North and south pin match

set views {}
foreach {variable view} {DESIGN_FILE layout ABSTRACT_LEF abstract PIN_ORDER order} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend views $view
  }
}
if {![llength $views]} {
  puts "check_pin_match: FAIL, nothing to check (set DESIGN_FILE, ABSTRACT_LEF or PIN_ORDER)"
  exit 1
}
set failed 0

# Read the layout
if {"layout" in $views} {
  set design_file $::env(DESIGN_FILE)
  puts "check_pin_match: reading $design_file"
  if {[file extension $design_file] == ".def"} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
      read_lef $lef
    }
    foreach lef {fakeram_256x128 fakeram_256x64} {
      read_lef $platform_dir/lef/$lef.lef
    }
    read_def $design_file
  } else {
    read_db $design_file
  }
  set db_block [ord::get_db_block]

  set die [$db_block getDieArea]

  # Collect each pin's layer and x extent
  proc pin_shape {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
      }
    }
    return [lsort $shapes]
  }

  # Check that a pin touches the given die edge
  proc on_edge {bterm edge} {
    global die
    set box [$bterm getBBox]
    if {$edge == "north"} {
      return [expr {[$box yMax] == [$die yMax]}]
    }
    return [expr {[$box yMin] == [$die yMin]}]
  }

  # Compare every n_ pin with its s_ twin
  set pairs 0
  set faults 0
  foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {![string match n_* $name]} {
      continue
    }
    set twin_name s_[string range $name 2 end]
    set twin [$db_block findBTerm $twin_name]
    if {$twin == "NULL"} {
      puts "FAIL $name has no twin $twin_name"
      incr faults
      continue
    }
    set north [pin_shape $bterm]
    set south [pin_shape $twin]
    if {$north == {} || $south == {}} {
      puts "FAIL $name or $twin_name is not placed"
      incr faults
    } elseif {$north != $south} {
      puts "FAIL $name $north differs from $twin_name $south"
      incr faults
    } elseif {![on_edge $bterm north] || ![on_edge $twin south]} {
      puts "FAIL $name is not on the north edge or $twin_name not on the south edge"
      incr faults
    }
    incr pairs
  }

  # Every s_ pin needs an n_ twin
  foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {[string match s_* $name] && [$db_block findBTerm n_[string range $name 2 end]] == "NULL"} {
      puts "FAIL $name has no twin n_[string range $name 2 end]"
      incr faults
    }
  }

  # Report
  if {$pairs == 0} {
    puts "FAIL no n_ pins found"
    exit 1
  }
  if {$faults > 0} {
    puts "check_pin_match: $faults of $pairs pairs differ in x, layer or width"
    incr failed
  } else {
    puts "check_pin_match: all $pairs n_ and s_ pairs match in x, layer and width"
  }
}

# Compare twins given as {name {edge layer x_min x_max}}
proc compare_twins {view pins} {
  set pairs 0
  set faults 0
  foreach name [lsort [dict keys $pins]] {
    if {![string match n_* $name] && ![string match s_* $name]} {
      continue
    }
    set twin_name [expr {[string match n_* $name] ? "s_" : "n_"}][string range $name 2 end]
    if {![dict exists $pins $twin_name]} {
      puts "FAIL $view: $name has no twin $twin_name"
      incr faults
      continue
    }
    if {[string match s_* $name]} {
      continue
    }
    lassign [dict get $pins $name] north_edge north_layer north_low north_high
    lassign [dict get $pins $twin_name] south_edge south_layer south_low south_high
    if {$north_edge ne "north" || $south_edge ne "south"} {
      puts "FAIL $view: $name is on the $north_edge edge and $twin_name on the $south_edge edge"
      incr faults
    } elseif {$north_layer ne $south_layer || $north_low != $south_low || $north_high != $south_high} {
      puts "FAIL $view: $name $north_layer $north_low $north_high differs from $twin_name $south_layer $south_low $south_high"
      incr faults
    }
    incr pairs
  }
  if {$pairs == 0} {
    puts "FAIL $view: no n_ pins found"
    return 1
  }
  if {$faults > 0} {
    puts "check_pin_match: $view, $faults of $pairs pairs differ in x, layer or width"
    return 1
  }
  puts "check_pin_match: $view, all $pairs n_ and s_ pairs match in x, layer and width"
  return 0
}

# Read the abstract
# Each pin's shapes must lie on one layer and touch the north or south side of the macro.
if {"abstract" in $views} {
  set abstract_file $::env(ABSTRACT_LEF)
  puts "check_pin_match: reading $abstract_file"
  if {[ord::get_db_tech] eq "NULL"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  }
  read_lef $abstract_file
  set master [[ord::get_db] findMaster [file rootname [file tail $abstract_file]]]
  if {$master eq "NULL"} {
    puts "check_pin_match: FAIL, $abstract_file has no macro [file rootname [file tail $abstract_file]]"
    exit 1
  }
  set height [$master getHeight]
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set layers {}
    set low {}
    set high {}
    set bottom {}
    set top {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        lappend low [$box xMin]
        lappend high [$box xMax]
        lappend bottom [$box yMin]
        lappend top [$box yMax]
      }
    }
    if {![llength $layers]} {
      continue
    }
    set edge inside
    if {[tcl::mathfunc::max {*}$top] == $height} {
      set edge north
    } elseif {[tcl::mathfunc::min {*}$bottom] == 0} {
      set edge south
    }
    set layer [lsort -unique $layers]
    dict set pins [$mterm getName] [list $edge $layer [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
  }
  incr failed [compare_twins abstract $pins]
}

# Read the pin order file
if {"order" in $views} {
  set order_file $::env(PIN_ORDER)
  puts "check_pin_match: reading $order_file"
  set handle [open $order_file]
  set pins [dict create]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 7} {
      puts "check_pin_match: FAIL, unread line in $order_file: $line"
      exit 1
    }
    lassign $line edge order name layer x y width
    dict set pins $name [list $edge $layer [format %.3f [expr {$x - $width / 2.0}]] [format %.3f [expr {$x + $width / 2.0}]]]
  }
  close $handle
  incr failed [compare_twins "pin order" $pins]
}

if {$failed > 0} {
  exit 1
}
