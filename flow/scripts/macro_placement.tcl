# SRAM placement in two rows along the south and north edges, read ports facing the logic band
source $::env(NFE_FLOW_DIR)/scripts/sram_array.tcl

set srams [sram_instances]
set array [sram_array [llength $srams]]

# Slots in plane order
# R0 puts the read port on the top edge, so the south row is R0 and the north row MX.
foreach sram $srams slot [dict get $array slots] {
  lassign $slot row column
  set x [lindex [dict get $array column_x] $column]
  set y [lindex [dict get $array row_y] $row]
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation -exact
  puts "SRAM [$sram getName]: row $row, column $column, ($x, $y) $orientation"
}

# Soft blockages over the gaps and outer strips
# They carry the write ports' nets around each SRAM. Without blockages the placer fills them
# with logic and global routing overflows at their mouths.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [to_microns [$core xMin]]
set core_right [to_microns [$core xMax]]
set core_bottom [to_microns [$core yMin]]
set core_top [to_microns [$core yMax]]
set width [dict get $array width]
set height [dict get $array height]
set column_x [dict get $array column_x]

foreach y [dict get $array row_y] {
  set x1 $core_left
  foreach x2 [concat $column_x $core_right] {
    create_blockage -region [list $x1 $y $x2 [expr {$y + $height}]] -soft
    set x1 [expr {$x2 + $width}]
  }
}

set south_row [lindex [dict get $array row_y] 0]
set north_top [expr {[lindex [dict get $array row_y] 1] + $height}]
create_blockage -region [list $core_left $core_bottom $core_right $south_row] -soft
create_blockage -region [list $core_left $north_top $core_right $core_top] -soft
