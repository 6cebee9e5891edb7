# CLOCK SPINES
# The core tree reaches the south region from its root in the channel. With
# no rows in the gaps of the lower tile row it went round by the east strip,
# up to three times the straight distance, and the south-west sinks came
# 3.3 ns after the clock pin. A column of rows down the middle of each lower
# gap takes the tree's buffers. The rows stand while the grid is built, so
# that they get rails, and again from the clock tree on. Placement runs
# without them: with the rows under a blockage, or under a soft one, the
# placer still spread the flag arbitration into the gaps, and legalizing
# took its cells 0.5 mm south.
proc clock_spines {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spine [expr {round($::env(TILE_SPINE) * $dbu)}]
  set lower {}
  set lowest {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
    set y [[$inst getBBox] yMin]
    if {$lowest eq "" || $y < $lowest} {
      set lowest $y
    }
    lappend lower $inst
  }
  set lower [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $lower { if {[[$inst getBBox] yMin] == $lowest} { set inst } else continue }]]
  set boxes {}
  foreach left [lrange $lower 0 end-1] right [lrange $lower 1 end] {
    set middle [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
    lappend boxes [list [expr {$middle - $spine / 2}] [[$left getBBox] yMin] [expr {$middle + $spine / 2}] \
      [[$left getBBox] yMax]]
  }
  return $boxes
}

proc add_clock_spines {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set orients [dict create]
  foreach row $rows {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set count 0
  foreach box [clock_spines] {
    lassign $box x0 y0 x1 y1
    set left [expr {[$core xMin] + (($x0 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($x1 - $left) / $site_width}]
    set y [expr {[$core yMin] + (($y0 - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    for {} {$y + $row_height <= $y1} {incr y $row_height} {
      if {![dict exists $orients $y]} {
        error "clock spines: no row at y $y to copy"
      }
      odb::dbRow_create $block clock_spine_$count $site $left $y [dict get $orients $y] HORIZONTAL $sites $site_width
      incr count
    }
  }
  if {$count == 0} {
    error "clock spines: no rows made"
  }
  puts "clock spines: $count rows in the lower gaps"
}

proc remove_clock_spines {} {
  set removed 0
  foreach row [[ord::get_db_block] getRows] {
    if {[string match clock_spine_* [$row getName]]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "clock spines: $removed rows removed until the clock tree"
}
