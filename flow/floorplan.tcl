#------------------------------------------------------------------------------
# floorplan.tcl  Die and core of the frozen outline
#------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Site and row pitch
set site NULL
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
if {$site == "NULL"} {
  error "floorplan.tcl: site $::env(PLACE_SITE) not found"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Core area at the target utilization
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT_WIDTH)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The margin is a whole number of rows, sites and M4 tracks
set margin [expr {8 * $row_height}]

# The die, not the core, is 1.6:1, so (aspect h - 2m)(h - 2m) = core area
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Whole rows and sites
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_width [expr {round(($aspect * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set derived_width $die_width
set derived_height $die_height

# The outline was fixed at RTL freeze from this derivation, so a later
# netlist keeps it and only its utilization moves
lassign $::env(DIE_OUTLINE) die_width die_height
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set achieved [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Derivation
puts "Floorplan derivation"
puts [format "  %-34s %10.1f um2 (%d cells)" "standard cells" $cell_area $cell_count]
puts [format "  %-34s %10.1f um2 (%d macros)" "macros" $macro_area $macro_count]
puts [format "  %-34s %10.1f um2" "cells and macros" [expr {$cell_area + $macro_area}]]
puts [format "  %-34s %10.1f um2" "core at $::env(CORE_UTILIZATION_TARGET)% utilization" $core_area]
puts [format "  %-34s %10.3f um" "core margin, 8 rows" $margin]
puts [format "  %-34s %10.3f x %.3f um" "die from this netlist" $derived_width $derived_height]
puts [format "  %-34s %10.3f x %.3f um" "core of the outline" $core_width $core_height]
puts [format "  %-34s %10.3f x %.3f um" "die of the outline" $die_width $die_height]
puts [format "  %-34s %10.3f" "die aspect, width over height" [expr {$die_width / $die_height}]]
puts [format "  %-34s %10.2f %%" "utilization in the outline" $achieved]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
