# Routed-net check on a routed database
# NFE_ROUTED_ODB names the database. With NFE_ROUTED_CASE set, the wire of one routed signal net
# is destroyed first, and the check must then fail.
source $::env(NFE_FLOW_DIR)/scripts/routed_nets.tcl
read_db $::env(NFE_ROUTED_ODB)
set block [ord::get_db_block]
if {[info exists ::env(NFE_ROUTED_CASE)] && $::env(NFE_ROUTED_CASE) ne ""} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
        && [llength [$net getITerms]] >= 2} {
      puts "CASE wire of [$net getName] destroyed"
      odb::dbWire_destroy [$net getWire]
      break
    }
  }
}
set count [report_unrouted_nets $block $::env(NFE_ROUTED_REPORT)]
set total [llength [$block getNets]]
if {$count > 0} {
  puts "ROUTED FAIL: $count signal nets with two or more pins have no wire (of $total nets), listed in $::env(NFE_ROUTED_REPORT)"
  exit 1
}
puts "ROUTED PASS: every signal net with two or more pins has a wire ($total nets)"
exit 0
