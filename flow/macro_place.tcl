#------------------------------------------------------------------------------
# macro_place.tcl  Macro columns, halos and sliver blockages
#------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

source [file join [file dirname [info script]] util.tcl]

#------------------------------------------------------------------------------
# Macros by query
#------------------------------------------------------------------------------
set table_1      [find_macro $block fakeram_256x64    *u_tagged*u_table1*u_ram]
set table_2      [find_macro $block fakeram_256x64    *u_tagged*u_table2*u_ram]
set table_3      [find_macro $block fakeram_256x64    *u_tagged*u_table3*u_ram]
set indirect     [find_macro $block fakeram_256x64    *u_tagged*u_indirect*u_ram]
set btb_b0w0     [find_macro $block fakeram_256x64    *u_btb*u_way_b0w0*u_ram]
set btb_b0w1     [find_macro $block fakeram_256x64    *u_btb*u_way_b0w1*u_ram]
set btb_b1w0     [find_macro $block fakeram_256x64    *u_btb*u_way_b1w0*u_ram]
set btb_b1w1     [find_macro $block fakeram_256x64    *u_btb*u_way_b1w1*u_ram]
set biased       [find_macro $block fakeram7_64x256   *u_base*u_biased*u_ram]
set queue        [find_macro $block fakeregfile_64x64 *u_meta_queue*u_queue*u_ram]

#------------------------------------------------------------------------------
# Columns and channels, west to east
#------------------------------------------------------------------------------
# Pins sit on the west edge, so MY faces them east and R0 faces them west.
# Each column lists its macros north to south.
set columns [list \
  [list override_west MY [list $table_1 $table_2]] \
  [list override_east R0 [list $table_3 $indirect]] \
  [list loop_west     MY [list $btb_b0w0 $btb_b0w1]] \
  [list loop_east     R0 [list $btb_b1w0 $btb_b1w1]] \
  [list base          R0 [list $biased]]]

# Nominal widths of the spaces between the columns, in um
set channels [list \
  [list override 20.0] \
  [list history  20.0] \
  [list loop     28.0] \
  [list base     12.0]]

set column_width 0
foreach column $columns {
  set column_width [expr {$column_width + [[[lindex $column 2 0] getMaster] getWidth]}]
}
set nominal 0.0
foreach channel $channels {
  set nominal [expr {$nominal + [lindex $channel 1]}]
}
set core_width [expr {[$core dx]}]
set spare [expr {[um [expr {$core_width - $column_width}]]}]
set scale [expr {$spare / $nominal}]
if {$scale < 0.6} {
  error [format "macro_place.tcl: %.1f um left for %.1f um of channels" $spare $nominal]
}

# Site grid for x, M4 track pitch for y
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]

puts "Macro columns"
puts [format "  %-16s %10.3f um" "core width" [um $core_width]]
puts [format "  %-16s %10.3f um" "macro columns" [um $column_width]]
puts [format "  %-16s %10.3f um (%.3f of nominal)" "channels" $spare $scale]

set x [$core xMin]
set top [$core yMax]
set index 0
foreach column $columns {
  lassign $column label orient macros
  set width [[[lindex $macros 0] getMaster] getWidth]

  # The last column closes on the east edge and takes the rounding
  if {$index == [llength $columns] - 1} {
    set x [expr {[$core xMax] - $width}]
  }

  # Stacked macros stand at least two M4 tracks apart. Abutted to the track
  # grid, they were 48 nm apart in run r07, and the wire on the bottom pin of
  # the upper macro broke M4's 72 nm wide-metal spacing to the lower macro's
  # obstruction: four markers that no routing iteration could clear.
  set y $top
  foreach inst $macros {
    set height [[$inst getMaster] getHeight]
    if {$y != $top} {
      set y [expr {$y - 2 * $track_pitch}]
    }
    set y [expr {(($y - $height) / $track_pitch) * $track_pitch}]
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-16s %-32s %s at %8.3f %8.3f" $label [$inst getName] $orient \
      [um [$box xMin]] [um [$box yMin]]]
  }

  if {$index < [llength $channels]} {
    lassign [lindex $channels $index] channel_label channel_width
    set gap [expr {round($channel_width * $scale * $dbu / $site_width) * $site_width}]
    puts [format "  %-16s %10.3f um" "$channel_label channel" [um $gap]]
    set x [expr {$x + $width + $gap}]
  }
  incr index
}

# The queue sits in the south band near the east edge, facing west. It is
# centred between the last VDD bump and the VSS bump east of it (bumps 25 um
# apart in each 50 um tile, counted from the die origin), because its current
# reaches it over the thin top metals; flush with the edge it lay 30 um from
# the nearest VDD bump and dropped 5% of the supply.
set width [[$queue getMaster] getWidth]
set bump_tile [expr {round(50.0 * $dbu)}]
set centre [expr {$bump_tile / 2}]
while {$centre + $bump_tile + $width / 2 <= [$core xMax]} {
  incr centre $bump_tile
}
set x [expr {(($centre - $width / 2) / $site_width) * $site_width}]
set y [expr {(([$core yMin] + $track_pitch - 1) / $track_pitch) * $track_pitch}]
place_macro -macro_name [$queue getName] -location [list [um $x] [um $y]] -orientation R0
$queue setPlacementStatus FIRM
puts [format "  %-16s %-32s R0 at %8.3f %8.3f" queue [$queue getName] \
  [um [[$queue getBBox] xMin]] [um [[$queue getBBox] yMin]]]

#------------------------------------------------------------------------------
# Halos
#------------------------------------------------------------------------------
lassign $::env(MACRO_PLACE_HALO) halo_width halo_height
set halo_width [expr {round($halo_width * $dbu)}]
set halo_height [expr {round($halo_height * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  odb::dbBox_create $inst $halo_width $halo_height $halo_width $halo_height
}

#------------------------------------------------------------------------------
# Sliver blockages
#------------------------------------------------------------------------------
# A gap narrower than this, between macros or from a macro to the core edge,
# is blocked so that no cell lands where its pins cannot be reached
set sliver [expr {round(5.0 * $dbu)}]
set blocked 0

proc block_gap {block x1 y1 x2 y2} {
  if {$x2 > $x1 && $y2 > $y1} {
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    return 1
  }
  return 0
}

foreach inst $macros {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]

  # Core edges
  if {$x1 - [$core xMin] < $sliver} {
    incr blocked [block_gap $block [$core xMin] $y1 $x1 $y2]
  }
  if {[$core xMax] - $x2 < $sliver} {
    incr blocked [block_gap $block $x2 $y1 [$core xMax] $y2]
  }
  if {$y1 - [$core yMin] < $sliver} {
    incr blocked [block_gap $block $x1 [$core yMin] $x2 $y1]
  }
  if {[$core yMax] - $y2 < $sliver} {
    incr blocked [block_gap $block $x1 $y2 $x2 [$core yMax]]
  }

  # Neighbours to the east and north
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set other_box [$other getBBox]
    set overlap_y [expr {min($y2, [$other_box yMax]) - max($y1, [$other_box yMin])}]
    set overlap_x [expr {min($x2, [$other_box xMax]) - max($x1, [$other_box xMin])}]
    set gap_x [expr {[$other_box xMin] - $x2}]
    set gap_y [expr {[$other_box yMin] - $y2}]
    if {$overlap_y > 0 && $gap_x >= 0 && $gap_x < $sliver} {
      incr blocked [block_gap $block $x2 [expr {max($y1, [$other_box yMin])}] \
        [$other_box xMin] [expr {min($y2, [$other_box yMax])}]]
    }
    if {$overlap_x > 0 && $gap_y >= 0 && $gap_y < $sliver} {
      incr blocked [block_gap $block [expr {max($x1, [$other_box xMin])}] $y2 \
        [expr {min($x2, [$other_box xMax])}] [$other_box yMin]]
    }
  }
}
puts "  $blocked sliver blockages"
