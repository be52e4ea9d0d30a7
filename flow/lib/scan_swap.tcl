# Scan flop substitution

set db [ord::get_db]
set block [ord::get_db_block]
puts "scan_swap: DFFHQN to SDFH in [$block getName]"

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

# Swap every flop but the reset synchronizers
# SI is looped to the flop's own QN until the chains are stitched. The loop keeps SI driven and costs no cell,
# and with scan_en low the flop behaves as before.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    continue
  }

  set name [$inst getName]
  set kept 0
  foreach pattern $::scan_skip {
    if {[string match $pattern $name]} {
      set kept 1
    }
  }
  if {$kept} {
    lappend skipped $name
    continue
  }

  set new_name SDFHx${size}_ASAP7_75t_$vt
  set master [$db findMaster $new_name]
  if {$master eq "NULL"} {
    error "scan_swap: no master $new_name"
  }

  # Replace the instance, since odb swaps only masters with the same pins
  set scan_flop [odb::dbInst_create $block $master ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name

  # Tie the scan inputs
  [$scan_flop findITerm SE] connect $scan_enable
  set output [[$scan_flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "scan_swap: $name has no QN net"
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

# Report
puts "scan_swap: $swapped flops swapped, [llength $skipped] kept"
foreach name [lsort $skipped] {
  puts "scan_swap: kept $name"
}
if {$swapped == 0} {
  error "scan_swap: no flop swapped"
}
