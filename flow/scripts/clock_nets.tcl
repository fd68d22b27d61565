# Clock-tree nets and cells, found in the database from the clock ports

# Cells that pass a clock on, with the inputs that they pass it from
proc clock_carrier_inputs {master_name} {
  if {[regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf\w*|clkdlyinv\w*|dlygate\w*|dlymetal\w*)_\d+$} $master_name]} {
    return {A}
  }
  if {[regexp {__s?dlclkp} $master_name]} {
    return {CLK}
  }
  if {[regexp {__mux2i?_} $master_name]} {
    return {A0 A1}
  }
  return {}
}

# Every net from a clock port down to the register and SRAM clock pins, through buffers, clock
# gates and muxes. The trace is structural, so it holds in every mode.
proc clock_tree_nets {{ports {core_clk nand_clk apb_clk scan_clk}}} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "clock port $port not found"
    }
    lappend pending [$bterm getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] ni [clock_carrier_inputs [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Antenna diodes on clock-tree nets
proc clock_net_diodes {nets} {
  set diodes 0
  set diode_nets 0
  foreach net $nets {
    set count 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr count
      }
    }
    if {$count > 0} {
      incr diodes $count
      incr diode_nets
    }
  }
  return [list $diodes $diode_nets]
}

# Clock nets with diodes, one line each with the count and the net's driver
proc write_clock_net_diodes {file_name} {
  set channel [open $file_name w]
  foreach net [clock_tree_nets] {
    set count 0
    set driver "-"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        incr count
      } elseif {[$iterm isOutputSignal]} {
        set driver [$master getName]
      }
    }
    if {$count > 0} {
      puts $channel [format "%4d  %-32s %s" $count $driver [$net getName]]
    }
  }
  close $channel
}

# Repair leaves the trees alone
# The tree nets are dont_touch while a repair command runs, so that the resizer neither sizes
# their drivers nor buffers them, and a command that tries anyway stops with an error. The cells
# stay free: a dont_touch clock gate also stops the buffering of its enable nets (ODB-1211 on an
# SCE pin in a trial). The mark is taken off again before the database is written, because
# repair_antennas stops on a dont_touch net (ODB-0373) and later stages run it.
proc hold_clock_trees {} {
  set nets [clock_tree_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  set ::held_clock_nets $nets
  return [llength $nets]
}

proc release_clock_trees {} {
  if {![info exists ::held_clock_nets]} return
  foreach net $::held_clock_nets {
    $net setDoNotTouch 0
  }
  unset ::held_clock_nets
}
