# North and south pin match

set design_file $::env(DESIGN_FILE)
puts "check_pin_match: reading $design_file"

# Read the layout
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
  exit 1
}
puts "check_pin_match: all $pairs n_ and s_ pairs match in x, layer and width"
