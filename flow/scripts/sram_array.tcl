# SRAM array geometry, shared by pin, macro and clock pin placement
# SRAM instances in plane order, which is the order of their names
proc sram_instances {} {
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(NFE_SRAM)} {
      dict set by_name [$inst getName] $inst
    }
  }
  set srams {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend srams [dict get $by_name $name]
  }
  return $srams
}

proc to_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}

# Two rows of SRAM slots along the south and north core edges, in microns
# Each row leaves an outer strip to its core edge and gaps between its SRAMs for the write
# port's nets, which face away from the logic band. The middle gap of the south row is wider
# because the APB, clock, reset and scan pins enter there.
proc sram_array {count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(NFE_SRAM)]
  set width [to_microns [$master getWidth]]
  set height [to_microns [$master getHeight]]
  set core [$block getCoreArea]
  set core_left [to_microns [$core xMin]]
  set core_bottom [to_microns [$core yMin]]
  set core_top [to_microns [$core yMax]]
  set core_width [to_microns [$core dx]]
  set site [to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

  set rows 2
  set columns [expr {($count + $rows - 1) / $rows}]
  set gap 60.0
  set outer 50.0

  # Column lefts: equal gaps at the ends and between columns, the rest in the middle gap
  set middle [expr {$columns / 2}]
  # One site less in the middle keeps the east end gap at least as wide as the others after snapping.
  set middle_gap [expr {$core_width - $columns * $width - $columns * $gap - $site}]
  if {$middle_gap < $gap} {
    utl::error FLW 901 "$count SRAMs do not fit in two rows of this core: the middle gap would be [format %.1f $middle_gap] um"
  }
  set column_x {}
  set x [expr {$core_left + $gap}]
  for {set column 0} {$column < $columns} {incr column} {
    lappend column_x [expr {$core_left + [snap [expr {$x - $core_left}] $site]}]
    set x [expr {$x + $width + ($column == $middle - 1 ? $middle_gap : $gap)}]
  }

  # Top edges sit 0.8 um above a multiple of 6.9 um, a grid on which SRAM rows have routed.
  set south_top [expr {6.9 * ceil(($core_bottom + $outer + $height - 0.8) / 6.9) + 0.8}]
  set north_top [expr {6.9 * floor(($core_top - $outer - 0.8) / 6.9) + 0.8}]
  set row_y {}
  foreach top [list $south_top $north_top] {
    lappend row_y [expr {round(($top - $height) * 1000) / 1000.0}]
  }

  # Slots in plane order: the two planes of a die share a column, the even plane south.
  set slots {}
  for {set index 0} {$index < $count} {incr index} {
    lappend slots [list [expr {$index % $rows}] [expr {$index / $rows}]]
  }

  set middle_left [expr {[lindex $column_x [expr {$middle - 1}]] + $width}]
  return [dict create width $width height $height rows $rows columns $columns \
    column_x $column_x row_y $row_y slots $slots gap $gap \
    middle_gap [list $middle_left [lindex $column_x $middle]] \
    band [list [expr {[lindex $row_y 0] + $height}] [lindex $row_y 1]]]
}
