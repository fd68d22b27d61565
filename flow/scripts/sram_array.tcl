# SRAM array geometry, shared by pin and macro placement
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

# Columns and rows of SRAM slots in microns, with the unused slots in the middle column
proc sram_array {count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(NFE_SRAM)]
  set width [to_microns [$master getWidth]]
  set height [to_microns [$master getHeight]]
  set core [$block getCoreArea]
  set core_left [to_microns [$core xMin]]
  set core_bottom [to_microns [$core yMin]]
  set core_width [to_microns [$core dx]]
  set core_height [to_microns [$core dy]]
  set site [to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

  set columns 3
  set rows [expr {($count + $columns - 1) / $columns}]
  set column_channel 100.0
  set array_width [expr {$columns * $width + ($columns - 1) * $column_channel}]
  set left [expr {$core_left + $site * round(($core_width - $array_width) / 2 / $site)}]

  # Rows share the free height equally among channels and the two bands, with channels
  # between 87 and 100 um. Snapping the top edges below takes up to 6.9 um from a channel.
  set free [expr {$core_height - $rows * $height}]
  set row_channel [expr {min(100.0, max(87.0, $free / ($rows + 1)))}]
  set band [expr {($free - ($rows - 1) * $row_channel) / 2}]

  set column_x {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend column_x [expr {$left + $column * ($width + $column_channel)}]
  }

  # Top edges sit 0.8 um above a multiple of 6.9 um, a grid on which SRAM rows have routed.
  set row_y {}
  for {set row 0} {$row < $rows} {incr row} {
    set top [expr {$core_bottom + $band + $row * ($height + $row_channel) + $height}]
    set top [expr {6.9 * floor(($top - 0.8) / 6.9) + 0.8}]
    lappend row_y [expr {round(($top - $height) * 1000) / 1000.0}]
  }

  set unused [expr {$columns * $rows - $count}]
  set first_unused [expr {($rows - $unused) / 2}]
  set slots {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {$column == 1 && $row >= $first_unused && $row < $first_unused + $unused} continue
      lappend slots [list $row $column]
    }
  }

  return [dict create width $width height $height rows $rows columns $columns \
    column_x $column_x row_y $row_y slots $slots \
    column_channel $column_channel row_channel $row_channel \
    left $left right [expr {$left + $array_width}]]
}
