# Plain constraints of one mode

source flow/lib/common.tcl

set mode $::env(MODE)
set views_dir $::env(VIEWS)
file mkdir $views_dir/work

# Read the final layout at the slow corner
# The port budgets take their reference register from the extracted clock tree, so the parasitics are read first.
read_libraries SS
read_db $build_dir/final/$design.odb
set_parasitics
read_spef $build_dir/eco_vt.spef
set ::clock_tree_built 1
read_constraints $mode

# Write every value expanded
write_sdc -no_timestamp -digits 4 $views_dir/work/${design}_$mode.sdc
set handle [open $views_dir/work/${design}_$mode.sdc]
set text [read $handle]
close $handle
set handle [open $views_dir/${design}_$mode.sdc w]
puts $handle "# Written by make views"
puts -nonewline $handle $text
close $handle
puts "views: $mode constraints written"
