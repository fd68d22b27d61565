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
write_db $::env(NFE_NAMES_ODB)
