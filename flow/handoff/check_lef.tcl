# Read-back of the abstract against the netlist's ports
set out $::env(HANDOFF_OUT)
set errors 0

proc fail {message} {
  global errors
  incr errors
  puts "ERROR lef: $message"
}

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $out/sapote_nfe.lef

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster sapote_nfe]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "ERROR lef: no macro sapote_nfe"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], expected BLOCK"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts "macro sapote_nfe [expr {double($width) / $units}] x [expr {double($height) / $units}] um"

# Edge of a pin shape
proc side {box width height} {
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == $width} { return east }
  if {[$box yMin] == 0} { return south }
  if {[$box yMax] == $height} { return north }
  return inside
}

# Signal pins against the ports
set ports [dict create]
set port_file [open $out/logs/ports.txt]
foreach {name direction} [read $port_file] {
  dict set ports $name $direction
}
close $port_file

set sides [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $ports $name]} {
    fail "pin $name is no port of the netlist"
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {$direction ne [dict get $ports $name]} {
    fail "pin $name is $direction, the port is [dict get $ports $name]"
  }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }
  switch -glob $name {
    phy_* { set expected west }
    axi_* { set expected east }
    default { set expected south }
  }
  foreach box $boxes {
    set edge [side $box $width $height]
    if {$edge ne $expected} {
      fail "pin $name on the $edge edge, expected $expected"
    }
  }
  dict incr sides $expected
  dict unset ports $name
}
foreach name [dict keys $ports] {
  fail "no pin for port $name"
}
puts "signal pins by edge: $sides"

# Supply pins at the met5 strap ends
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "no supply pin $name"
    continue
  }
  if {[$mterm getSigType] ne $type} {
    fail "supply pin $name is [$mterm getSigType], expected $type"
  }
  set count [dict create west 0 east 0]
  set ends {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set edge [side $box $width $height]
      if {$layer ne "met5" || $edge ni {west east}} {
        fail "supply pin $name has a shape on $layer at the $edge edge"
        continue
      }
      if {"$edge [$box yMin]" ni $ends} {
        lappend ends "$edge [$box yMin]"
        dict incr count $edge
      }
    }
  }
  if {[dict get $count west] == 0 || [dict get $count east] == 0} {
    fail "supply pin $name lacks feed points on an edge: $count"
  }
  puts "supply pin $name on met5, strap ends $count"
}

# Obstructions on every routing layer
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $blocked} {
    lappend blocked $layer
  }
}
foreach layer {met1 met2 met3 met4 met5} {
  if {$layer ni $blocked} {
    fail "no obstruction on $layer"
  }
}
puts "obstructions on $blocked"

if {$errors} {
  puts "CHECK FAIL lef, $errors errors"
  exit 1
}
puts "CHECK PASS lef"
