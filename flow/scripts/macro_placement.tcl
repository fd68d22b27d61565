# SRAM placement in three columns, rows alternating R0 and MX
source $::env(NFE_FLOW_DIR)/scripts/sram_array.tcl

set srams [sram_instances]
set array [sram_array [llength $srams]]

# Slots in plane order
# An MX row puts port 1 at the bottom, so rows 0 and 1 share the port 1 channel and
# rows 1 and 2 the port 0 channel.
foreach sram $srams slot [dict get $array slots] {
  lassign $slot row column
  set x [lindex [dict get $array column_x] $column]
  set y [lindex [dict get $array row_y] $row]
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation -exact
  puts "SRAM [$sram getName]: row $row, column $column, ($x, $y) $orientation"
}

# Soft blockages at the channel mouths
# Without them the placer fills the channel ends with logic and global routing overflows there.
set width [dict get $array width]
set height [dict get $array height]
set column_x [dict get $array column_x]
set row_y [dict get $array row_y]
set array_bottom [lindex $row_y 0]
set array_top [expr {[lindex $row_y end] + $height}]
set depth 100.0

for {set column 0} {$column < [llength $column_x] - 1} {incr column} {
  set x1 [expr {[lindex $column_x $column] + $width}]
  set x2 [lindex $column_x [expr {$column + 1}]]
  create_blockage -region [list $x1 $array_bottom $x2 [expr {$array_bottom + $depth}]] -soft
  create_blockage -region [list $x1 [expr {$array_top - $depth}] $x2 $array_top] -soft
}

set array_left [dict get $array left]
set array_right [dict get $array right]
for {set row 0} {$row < [llength $row_y] - 1} {incr row} {
  set y1 [expr {[lindex $row_y $row] + $height}]
  set y2 [lindex $row_y [expr {$row + 1}]]
  create_blockage -region [list $array_left $y1 [expr {$array_left + $depth}] $y2] -soft
  create_blockage -region [list [expr {$array_right - $depth}] $y1 $array_right $y2] -soft
  for {set column 0} {$column < [llength $column_x] - 1} {incr column} {
    set x1 [expr {[lindex $column_x $column] + $width}]
    set x2 [lindex $column_x [expr {$column + 1}]]
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  }
}
