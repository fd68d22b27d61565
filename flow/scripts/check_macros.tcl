# Macros inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults 0
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    puts "Macro $name is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Macro $name lies outside the core"
    incr faults
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "Macro $name is off the manufacturing grid at ($x, $y)"
    incr faults
  }
}

foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "Macros [$first getName] and [$second getName] overlap"
      incr faults
    }
  }
}

if {$faults} {
  utl::error FLW 900 "$faults macro placement faults"
}
puts "Macros legal: [llength $macros] checked"
