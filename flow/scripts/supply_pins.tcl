# Supply pins at the west and east ends of the met5 straps, where the chip grid joins the block
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length [expr {2 * [$block getDbUnitsPerMicron]}]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      set layer [$wire getTechLayer]
      if {[$wire xMin] == [$die xMin]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [expr {[$wire xMin] + $pin_length}] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
      if {[$wire xMax] == [$die xMax]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {[$wire xMax] - $pin_length}] [$wire yMin] [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "$name: $ends pins at met5 strap ends"
}

source $::env(NFE_FLOW_DIR)/scripts/check_supplies.tcl
