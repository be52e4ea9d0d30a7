# Demapper floorplan

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die size
# Cells and macros fill 53% of the core, the die is 4:3 (ratio r), and a
# margin m of 1.08 um (four rows, twenty sites) surrounds the core. With
# W = rH and (W - 2m)(H - 2m) = A / 0.53, the die height is the root of
#   r H^2 - 2m(r + 1) H + 4m^2 - A / 0.53 = 0.
# The first estimate, 9,000 um2 of cells and 7,022 um2 of SRAM, gives a
# core of 30,230 um2 and a die of about 203 x 152 um. The core is then
# rounded to whole rows (0.27 um) and sites (0.054 um). A counts the cells
# after the scan flop swap.
set utilization 0.53
set aspect {4 3}
set margin 1.08
set row_height 0.27
set site_width 0.054
set ratio [expr {double([lindex $aspect 0]) / [lindex $aspect 1]}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set die_width [expr {$ratio * $die_height}]
set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set sites [expr {round(($die_width - 2.0 * $margin) / $site_width)}]

# Keep the outline fixed at RTL freeze
# The first synthesis of the frozen RTL (17,866 um2 of cells) gave a core of 4,641 sites by 694 rows. A later
# netlist whose area differs a little keeps that core, so that the die and its pins stay where the column has them.
set frozen_sites 4641
set frozen_rows 694
puts [format "Floorplan: this netlist gives %d sites x %d rows, the outline fixed at RTL freeze %d x %d" \
  $sites $rows $frozen_sites $frozen_rows]
set sites $frozen_sites
set rows $frozen_rows
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $sites * $site_width}]
set core_y1 [expr {$margin + $rows * $row_height}]
set die_width [expr {$core_x1 + $margin}]
set die_height [expr {$core_y1 + $margin}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core target %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_target [expr {100 * $utilization}]]
puts [format "Floorplan: core %d sites x %d rows, %.3f x %.3f um, utilization %.2f%%" \
  $sites $rows [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]
puts [format "Floorplan: die %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Find a buffer half by its hierarchy and check its SRAM
proc find_macro {path master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ "" / .} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string first "$path." $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one SRAM under $path, found [llength $found]"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] != $master_name} {
    fail "$path holds [[$inst getMaster] getName], not $master_name"
  }
  return $inst
}

# Place one SRAM, its y on a multiple of 48 nm
# The SRAM's M4 pins sit 60 nm above a multiple of 288 nm from its origin,
# and M4 tracks lie at 12 nm plus a multiple of 48 nm, so this keeps every
# pin on a track.
proc place_sram {inst x y orientation} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "Macro: %-32s %-16s at (%8.3f, %8.3f) %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orientation]
}

# Macro positions
# The tone buffer is two columns of 256x128 (84 um) above 256x64 (42 um),
# flush with the top of the core, so that no short rows remain above them.
# A 16.2 um strip at the west edge holds the tone input registers. Its rows
# are 14.2 um long after the 2 um halo, since shorter rows beside a macro
# get no taps.
# Half 0 is mirrored (MY), so that its pins, on the SRAM's left edge, face
# half 1 across a 12 um channel that holds the write and read logic. Rows
# in that channel are 8 um long and each starts with an endcap tap.
# The factor buffer pair stands 4 um east of the tone buffer, so that the
# halos meet and no row is left between them, with its own 12 um channel.
# The QR preprocessor fills the rows below it, and the lanes the east.
set macro_halo 2.0
set strip 16.2
set channel 12.0
set tall 84.0
set short 42.0
set sram_width 16.72

set h0 [find_macro u_tone_buffer.u_h0 fakeram_256x128]
set y0 [find_macro u_tone_buffer.u_y0 fakeram_256x64]
set h1 [find_macro u_tone_buffer.u_h1 fakeram_256x128]
set y1 [find_macro u_tone_buffer.u_y1 fakeram_256x64]
set f0 [find_macro u_factor_buffer.u_f0 fakeram_256x128]
set f1 [find_macro u_factor_buffer.u_f1 fakeram_256x128]

# Leave a gap between the stacked SRAMs
# The 256x128's lowest M4 pin (rd_out[0]) lies 48 nm above its bottom edge, and a
# 256x64 abutted below broke M4 spacing to the wires that reach them. Twenty
# M4 tracks (0.96 um) keep the pins on their tracks and leave room to route.
set stack_gap 0.96

set rows_below [expr {$core_y1 - $tall - $stack_gap - $short - $core_y0 - $macro_halo}]
if {$rows_below < 14.0} {
  fail [format "only %.1f um of rows below the tone buffer" $rows_below]
}

set column0 [expr {$core_x0 + $strip}]
set column1 [expr {$column0 + $sram_width + $channel}]
set factor0 [expr {$column1 + $sram_width + 2 * $macro_halo}]
set factor1 [expr {$factor0 + $sram_width + $channel}]
set top_tall [expr {$core_y1 - $tall}]
set top_short [expr {$core_y1 - $tall - $stack_gap - $short}]

place_sram $h0 $column0 $top_tall MY
place_sram $y0 $column0 $top_short MY
place_sram $h1 $column1 $top_tall R0
place_sram $y1 $column1 $top_short R0
place_sram $f0 $factor0 $top_tall MY
place_sram $f1 $factor1 $top_tall R0

# Pin anchors
# Tone pins are centred on the tone buffer, LLR pins on the east edge, and
# the AXI pins on the free north span east of the factor buffer.
set factor_east [expr {[[$f1 getBBox] xMax] / double($dbu) + $macro_halo}]
set pin_anchor(tone) [expr {$core_y1 - ($tall + $short) / 2.0}]
set pin_anchor(llr) [expr {$die_height / 2.0}]
set pin_anchor(axi) [expr {($factor_east + $core_x1) / 2.0}]
puts [format "Pins: tone centred at y %.3f, llr at y %.3f, axi at x %.3f" \
  $pin_anchor(tone) $pin_anchor(llr) $pin_anchor(axi)]
