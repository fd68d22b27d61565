# Net names that equal a cell's name
# insert_buffer numbers the cells and nets of one -buffer_name and -net_name from one counter, so
# a net can take the name of another step's cell. Yosys then stops on the final netlist. Each
# such net gets the suffix _net.
read_db $::env(NFE_NAMES_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  puts "Net $name renamed $new"
  incr renamed
}
puts "Nets renamed: $renamed"

# Antenna diodes numbered without gaps
# repair_antennas appears to name each new diode after the count of diodes (the fifth pass held
# ANTENNA_1 to ANTENNA_7179 with no gap), and the trim round removes diodes, so the next name can
# be taken: its antenna stage then stopped with a segmentation fault in
# RepairAntennas::setDiodeLoc. The highest numbers fill the gaps.
set diodes {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
    lappend diodes [list $number $inst]
  }
}
set count [llength $diodes]
set used [dict create]
foreach diode $diodes {
  dict set used [lindex $diode 0] 1
}
set gaps {}
for {set number 1} {$number <= $count} {incr number} {
  if {![dict exists $used $number]} {
    lappend gaps $number
  }
}
set movers [lsort -integer -decreasing -index 0 $diodes]
set renumbered 0
foreach gap $gaps diode $movers {
  if {$gap eq ""} break
  lassign $diode number inst
  if {$number <= $count} {
    error "diode numbering: ANTENNA_$number lies inside 1 to $count with gaps left"
  }
  $inst rename ANTENNA_$gap
  incr renumbered
}
puts "Antenna diodes: $count, $renumbered renumbered into gaps"
write_db $::env(NFE_NAMES_ODB)
