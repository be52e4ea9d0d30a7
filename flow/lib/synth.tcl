# Synthesis

yosys -import
set started [clock seconds]

# Read settings
set design $::env(DESIGN)
set out $::env(OUT)
source [file join [file dirname [info script]] .. $design setup.tcl]
file mkdir $out

# Find RTL files
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
} else {
  set handle [open design.json]
  set json [read $handle]
  close $handle
  regexp {"files"\s*:\s*\[([^\]]*)\]} $json -> file_list
  set rtl_files [regsub -all {"} [regsub -all {,} $file_list " "] ""]
}
puts "synth: $design from [llength $rtl_files] files at $synth_corner"

# Read kit cells and SRAMs as black boxes
set libs $liberty($synth_corner)
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}

# Elaborate
read_slang --threads 4 --top $design --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# Keep wrapper cells
# Only the wrappers name kit cells at this point, so every cell of a kit type is one of theirs.
setattr -set keep 1 t:*_ASAP7_75t_* t:fakeram*
set kit_instances [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] "\n"]
puts "synth: [llength $kit_instances] kit cells instantiated in the wrappers"

# Run coarse synthesis
puts "synth: coarse"
synth -flatten -noabc -top $design -run :fine

# Hide the names that flattening gives to variables of unnamed procedural blocks
# The reader names such a variable $N.name, and flattening makes it public, as in
# g_lane[0].u_lane.$190.rows. Where the variable carries a register's value, the
# register's net would take that name, and its flop would lose the RTL's name.
yosys rename -hide {w:*.$*}

# Map to generic gates
# Adders and comparators get a Kogge-Stone carry tree, and no full-adder cells are inferred.
puts "synth: fine"
synth -noabc -top $design -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops
puts "synth: flops"
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt

# Map logic for delay
# ABC leaves wires, clock-to-output, setup, uncertainty and derates out of its delays, so its target lies well inside the period.
puts "synth: abc to $synth_delay_ps ps"
tee -o [file join $out check.txt] check
setundef -zero
set liberty_args {}
foreach lib $libs {
  if {![string match *fakeram* $lib]} {
    lappend liberty_args -liberty $lib
  }
}
set constraints [file join $out abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $synth_buffer 0]"
puts $handle "set_load 3.9"
close $handle
set script [list strash dch "map -D $synth_delay_ps" topo "stime -c" "buffer -c" "upsize -c -D $synth_delay_ps" "dnsize -c -D $synth_delay_ps"]
abc -script +[join $script ";"] {*}$liberty_args {*}$dont_use_args -constr $constraints -D $synth_delay_ps

# Tie constants and buffer feedthroughs
splitnets
opt_clean -purge
hilomap -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer
opt_clean

# Check the netlist
check -assert -mapped
tee -o [file join $out stat.txt] stat {*}$liberty_args
write_verilog -noattr -nohex -nodec [file join $out $design.v]

# Count cells
proc count {pattern} {
  return [llength [split [string trim [tee -q -s result.string select -list $pattern]] "\n"]]
}
set total [count $design/t:*]
set sram [count $design/t:fakeram*]
set standard [expr {$total - $sram}]
set lines [list "cells $total" "standard_cells $standard" "srams $sram"]
foreach {type pattern} {flops DFF* clock_gates ICG* buffers BUF* inverters INV* ties TIE*} {
  set number($type) [count $design/t:$pattern]
  lappend lines "$type $number($type)"
}
set logic [expr {$standard - $number(flops) - $number(clock_gates) - $number(buffers) - $number(inverters) - $number(ties)}]
lappend lines "other_logic $logic"
foreach {vt suffix} {lvt L rvt R slvt SL} {
  set vt_count [count $design/t:*_ASAP7_75t_$suffix]
  set share($vt) [expr {double($vt_count) / $standard}]
  lappend lines [format "%s %d %.1f%%" $vt $vt_count [expr {100 * $share($vt)}]]
}
lappend lines "seconds [expr {[clock seconds] - $started}]"
set handle [open [file join $out cells.txt] w]
foreach line $lines {
  puts "synth: $line"
  puts $handle $line
}
close $handle

# Hold the SLVT share
if {$share(slvt) > $synth_max_slvt_share} {
  error "synth: SLVT share [format %.1f%% [expr {100 * $share(slvt)}]] is over [expr {100 * $synth_max_slvt_share}]%"
}
