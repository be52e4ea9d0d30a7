# Pin order file against the pin placement order

set order_file $::env(PIN_ORDER)
set config_file $::env(PIN_CONFIG)
puts "check_pin_order: $order_file against $config_file"
set faults 0

proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

# Expand a bus range into pin names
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

# Read the written pins
set handle [open $order_file]
set count 0
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 7 || ![string is integer [lindex $line 1]]} {
    puts "check_pin_order: FAIL, unread line: $line"
    exit 1
  }
  lassign $line edge order name pin_layer x y width
  if {[info exists pin($name)]} {
    fault "$name is written twice"
  }
  set pin($name) [list $edge $order $pin_layer $x $y $width]
  set at($edge,$order) $name
  incr count
}
close $handle
puts "check_pin_order: $count pins read"

# Read the placement order into groups
set handle [open $config_file]
set groups {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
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
close $handle

# Position of a pin along its edge
proc along {name} {
  lassign $::pin($name) edge order layer x y
  return [expr {$edge in {west east} ? $y : $x}]
}

# Check each group
set listed {}
foreach group $groups {
  lassign $group edge line names
  if {[lindex $line 0] eq "mirror"} {
    lassign [lrange $line 1 3] from_edge from_prefix to_prefix
    set pairs 0
    foreach name [array names pin] {
      lassign $pin($name) pin_edge order pin_layer
      if {$pin_edge ne $from_edge || [string first $from_prefix $name] != 0} {
        continue
      }
      set twin $to_prefix[string range $name [string length $from_prefix] end]
      lappend listed $twin
      if {![info exists pin($twin)]} {
        fault "$twin, the twin of $name, is not written"
        continue
      }
      lassign $pin($twin) twin_edge twin_order twin_layer
      if {$twin_edge ne $edge || $twin_layer ne $layer($edge) || $twin_layer ne $pin_layer} {
        fault "$twin is on $twin_edge $twin_layer, not on $edge $layer($edge) like $name on $pin_layer"
      }
      if {abs([along $twin] - [along $name]) > 0.0005} {
        fault "$twin at [along $twin] is not below $name at [along $name]"
      }
      incr pairs
    }
    puts "check_pin_order: $edge edge mirrors $pairs pins of the $from_edge edge"
    continue
  }
  set pitch [lindex $line [expr {[lsearch $line pitch] + 1}]]
  set previous ""
  foreach name $names {
    lappend listed $name
    if {![info exists pin($name)]} {
      fault "$name is not written"
      set previous ""
      continue
    }
    lassign $pin($name) pin_edge order pin_layer
    if {$pin_edge ne $edge || $pin_layer ne $layer($edge)} {
      fault "$name is on $pin_edge $pin_layer, not on $edge $layer($edge)"
    }
    if {$previous ne ""} {
      set previous_order [lindex $pin($previous) 1]
      if {$order != $previous_order + 1} {
        fault "$name is number $order on the $pin_edge edge, not next after $previous ($previous_order)"
      }
      set step [expr {[along $name] - [along $previous]}]
      if {abs($step - $pitch) > 0.0005} {
        fault "$name lies [format %.3f $step] um from $previous, not $pitch"
      }
    }
    set previous $name
  }

  # Start offset or anchor
  # A group from an offset starts on the track nearest to it. A centred group's anchor is a figure of the
  # floorplan, so only its pitch and order are checked here.
  set first [lindex $names 0]
  if {[lindex $line 1] eq "start" && [info exists pin($first)]} {
    if {abs([along $first] - [lindex $line 2]) > $pitch / 2.0} {
      fault "$first at [along $first] is not at the group's start [lindex $line 2]"
    }
  }
  puts "check_pin_order: $edge group of [llength $names] pins from $first checked ([lrange $line 1 2])"
}

# Every written pin must be listed
foreach name [array names pin] {
  if {$name ni $listed} {
    fault "$name is written but not in $config_file"
  }
}

if {$faults > 0} {
  puts "check_pin_order: FAIL, $faults faults"
  exit 1
}
puts "check_pin_order: PASS, all $count pins on the edge, layer, order and pitch that $config_file gives"
