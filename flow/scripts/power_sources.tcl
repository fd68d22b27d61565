# Prints the supply feed points for signoff's [power] table: the centre of every block pin of
# VDD and VSS, which the grid script puts at the west and east ends of the met5 straps.
read_db $::env(NFE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach name {VDD VSS} {
  set points {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      # One point for each strap end, where a strap carries more than one pin
      set side [expr {$x < [[$block getDieArea] xCenter] / double($dbu) ? "west" : "east"}]
      if {[info exists fed($name,$side,$y)]} continue
      set fed($name,$side,$y) 1
      lappend points [list [[$box getTechLayer] getName] $x $y]
    }
  }
  puts "sources.$name = \["
  foreach point [lsort -real -index 2 [lsort -real -index 1 $points]] {
    puts [format {  ["%s", %.2f, %.2f],} {*}$point]
  }
  puts "\]"
}
