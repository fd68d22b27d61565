# Repair stage, routing: the nets of new and resized cells, antennas, fill; also the antenna stage
set ::eco_input $::env(NFE_ROUTE_INPUT)
set output [file rootname $::env(NFE_ROUTE_OUTPUT)]
set start_time [clock seconds]
source $::env(NFE_FLOW_DIR)/scripts/eco_common.tcl
set ::nfe_repair_stage 1
source $::env(NFE_FLOW_DIR)/scripts/global_route_hooks.tcl

source $::env(NFE_FLOW_DIR)/scripts/routed_nets.tcl

# Wires of the named nets destroyed, so that the route routes them anew
proc destroy_wires {names} {
  set destroyed 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "$name, whose wire is to be destroyed, is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Open nets in a database file, by open_nets.py in a session of its own
proc open_nets_in {odb_file} {
  set list_file [file rootname $odb_file]_open.txt
  file delete -force $list_file
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set ::env(NFE_OPEN_ODB) $odb_file
  set ::env(NFE_OPEN_LIST) $list_file
  set output [exec $openroad -exit -no_init -threads 1 -python $::env(NFE_FLOW_DIR)/scripts/open_nets.py 2>@1]
  if {![regexp -line {^Open nets: .*$} $output line] || ![file exists $list_file]} {
    error "open_nets.py did not finish on $odb_file:\n$output"
  }
  puts $line
  set names {}
  set channel [open $list_file]
  foreach entry [split [string trim [read $channel]] \n] {
    # split, not lindex: the names hold escaped brackets, which lindex would strip
    if {$entry ne ""} {
      lappend names [lindex [split $entry " "] 0]
    }
  }
  close $channel
  return $names
}

# Open nets after a route: the database is written for open_nets.py, and the nets that it names
# lose their wires, so that a fresh session routes them again.
proc open_nets_after_route {} {
  set check_file $::env(RESULTS_DIR)/[file rootname $::env(NFE_ROUTE_OUTPUT)]_check.odb
  write_db $check_file
  set names [open_nets_in $check_file]
  file delete -force $check_file
  return $names
}


# The antenna stage starts from a finished round, whose fill cells must go first to leave room
# for diodes.
if {[info exists ::env(NFE_ROUTE_REMOVE_FILLERS)] && $::env(NFE_ROUTE_REMOVE_FILLERS)} {
  remove_fillers
}

# Nets to route
# Every signal net with two or more pins and no wire: the nets whose wires the mode sessions
# destroyed and the nets that they created. Global routing routes them alone, since it leaves
# nets with wires as they are, and detailed routing then routes them around the others.
# Incremental global routing did not serve. It reroutes only nets whose pins changed since its
# start, so setting the changed cells down in place rerouted nothing and left the 323 new nets
# of the third full pass without guides.
# The layer adjustments are taken off for this route. They stand for the share of each layer
# that the global router's model misses, and these nets need 3.6% of the resources. With the
# flow's adjustments the third pass's nets ended with 461 overflows in six spots, and detailed
# routing then stopped on congested guides (DRT-0352) after the first antenna round.
set_global_routing_layer_adjustment met1-met5 0

# Nets that an earlier attempt of this reroute left open (DRT-0206, see route_details) lose
# their wires here, so that this attempt routes them anew from the same input.
set ::open_nets_file $::env(RESULTS_DIR)/[file rootname $::env(NFE_ROUTE_OUTPUT)]_open_nets.txt
if {[file exists $::open_nets_file]} {
  set channel [open $::open_nets_file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set destroyed 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "$name, left open by an earlier attempt, is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "Nets left open by earlier attempts: [llength $names], wires of $destroyed destroyed"
}
# Nets of the input whose wires do not join all their pins (an earlier route's, see
# open_nets_after_route) lose their wires, so that this route routes them too.
set input_open [open_nets_in $::env(RESULTS_DIR)/$::eco_input]
puts "Open nets in the input: [llength $input_open], wires of [destroy_wires $input_open] destroyed"
set unrouted [unrouted_signal_nets $::block]
puts "Nets to route: [llength $unrouted]"
if {[llength $unrouted] > 0} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set unguided 0
  foreach net $unrouted {
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "$unguided of [llength $unrouted] nets to route have no global route"
  }
}

# Guides marked congested
# Should the antenna round's global route still leave congested guides, detailed routing stops
# on them (DRT-0352). The guides are then written again without the mark and the route is
# repeated once, so that detailed routing resolves the spots and reports what it cannot.
proc clear_congested_guides {} {
  set count 0
  foreach net [$::block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        set layer [$guide getLayer]
        set via_layer [$guide getViaLayer]
        set box [$guide getBox]
        odb::dbGuide_destroy $guide
        odb::dbGuide_create $net $layer $via_layer $box 0
        incr count
      }
    }
  }
  return $count
}

# A pin without access point
# In the fifth full pass the detailed route after the first antenna round stopped twice with
# DRT-1231 on the CLK pin of the clock gate u_core_bank/g_rate[9].u_rate.u_gate.u_cell, and
# destroying that net's wire did not help. A trial on the rerouted database stopped on the same
# pin in the second optimisation iteration, though no diode had come within 15 um of the gate and
# its clock net had none: the pin is one of the four that pin access finds no point for (its
# report's stdCellPinNoAp), and the router failed once a worker ripped up the net beside it.
# Such a cell is moved by one site (or the fewest, up to ten) to where its row has room, which
# gives its pins other offsets to the tracks, and the wires of its nets are destroyed. A detailed route run again in
# the same session never converged (5,325 violations in the fifth pass, 5,056 after 64
# iterations in the second round's first attempt), so the database is written for a fresh
# session instead (see route_details).
proc move_cell_one_site {pin_name} {
  regsub {/[^/]+$} $pin_name {} inst_name
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "DRT-1231 on $pin_name, whose cell is not in the database"
  }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set site [[[lindex [$::block getRows] 0] getSite] getWidth]
  set reach [expr {60 * $site}]
  # Rows within three of the cell's, and the cells that stand in them near it
  set height [expr {[$box yMax] - [$box yMin]}]
  set rows {}
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - [$box yMin]) > 3 * $height} continue
    if {[$row_box xMax] < [$box xMin] - $reach || [$row_box xMin] > [$box xMax] + $reach} continue
    lappend rows $row
  }
  set cells {}
  foreach other [$::block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] - 3 * $height || [$other_box yMin] >= [$box yMax] + 3 * $height} continue
    if {[$other_box xMax] <= [$box xMin] - $reach || [$other_box xMin] >= [$box xMax] + $reach} continue
    lappend cells [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
  }
  # The nearest free place of the cell's width: its own row first, one site to either side
  # first. In a retry on the ninth pass's data the clock gate _35718__copy13 had no room within
  # 60 sites in its own row, so the rows above and below are searched too, and the cell takes
  # the orientation of the row that it lands in.
  set best {}
  foreach row $rows {
    set row_box [$row getBBox]
    set row_distance [expr {abs([$row_box yMin] - [$box yMin])}]
    for {set distance 0} {$distance <= 60} {incr distance} {
      foreach sign {-1 1} {
        set x [expr {[$box xMin] + $sign * $distance * $site}]
        if {$row_distance == 0 && $distance == 0} continue
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
        set y [$row_box yMin]
        set free 1
        foreach other $cells {
          lassign $other x0 y0 x1 y1
          if {$x1 > $x && $x0 < $x + $width && $y1 > $y && $y0 < $y + $height} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set cost [expr {$distance * $site + $row_distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y [$row getOrient]]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "DRT-1231 on $pin_name, and no row within three of the cell's has room within 60 sites"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  set destroyed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return "[$inst getName] moved to ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um, [expr {$cost / 1000.0}] um away, $destroyed wires destroyed"
}

# Nets that detailed routing left open
# In the ninth full pass the second repair round's reroute stopped in its fourth iteration
# with DRT-0206 (checkConnectivity): 302 nets with pins not visited, 296 of them clock nets.
# They were already open in the round's input: the first round's reroute, which ended with 0
# violations, had written 437 clock nets that no longer joined all their pins (open_nets.py;
# the first round's input had none). In one of them, read segment by segment, the part of a
# wide met3 segment that the reroute had kept came back as a single point. The router stopped
# on such nets only in its fourth iteration, and names them only in its log, one line each, so
# their names are read from the newest log of this reroute. Since the flow now routes the open
# nets of its input and of every route again (open_nets_after_route), this stop is a fallback.
proc open_nets_from_log {} {
  set logs [glob -nocomplain $::env(LOG_DIR)/[file rootname $::env(NFE_ROUTE_OUTPUT)]_route*.log]
  if {[llength $logs] == 0} {
    error "DRT-0206, and no log of this reroute in $::env(LOG_DIR) to read its open nets from"
  }
  set newest [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $logs] end]
  # The log is written through tee, a moment behind the session.
  after 3000
  set channel [open $newest]
  set text [read $channel]
  close $channel
  set names {}
  foreach {- name} [regexp -all -inline -line {checkConnectivity break, net (\S+)} $text] {
    lappend names $name
  }
  foreach {- name} [regexp -all -inline -line {Error: (\S+) \d+ pin not visited} $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}

proc write_retry {reason} {
  set retry $::env(RESULTS_DIR)/[file rootname $::env(NFE_ROUTE_OUTPUT)]_retry
  write_db ${retry}.odb
  set channel [open ${retry}.txt w]
  puts $channel $::antenna_done
  close $channel
  error "$reason: database written to ${retry}.odb for a fresh session"
}

# The route of a fresh session: on DRT-1231 the pin's cell is moved, the wires of its nets and
# of every net that took a diode in this round are destroyed, and the database is written as
# <output>_retry.odb with the count of antenna rounds already made. The stage then runs this
# script again on that database (mk/flow.mk), which routes those nets anew.
# On DRT-0206 the router has already written its unfinished route to the database (a retry
# from that database in the ninth pass's trials started at 3,083 violations, stayed there and
# left 61 nets open), so the retry starts again from this session's input instead: the input
# is copied as <output>_retry.odb with the antenna rounds made before this session, and the
# open nets are added to <output>_open_nets.txt, whose nets the next attempt routes anew.
set ::round_diode_nets {}
proc route_details {route_args} {
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      set names [open_nets_after_route]
      if {[llength $names] == 0} {
        return
      }
      puts "Nets left open by the route: [llength $names], wires of [destroy_wires $names] destroyed"
      # The retry starts from this route, in which the nets of earlier DRT-0206 stops are routed.
      file delete -force $::open_nets_file
      write_retry "[llength $names] nets left open by the route"
    }
    if {[string match "*DRT-0352*" $message] || [string match "*guides are congested*" $message]} {
      puts "detailed_route stopped on congested guides; [clear_congested_guides] guides written again unmarked"
    } elseif {[string match "*DRT-1231*" $message] &&
              [regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
      puts "detailed_route stopped with DRT-1231 on $pin_name: [move_cell_one_site $pin_name]"
      puts "Wires of [destroy_wires $::round_diode_nets] nets with this round's diodes destroyed"
      write_retry "DRT-1231 on $pin_name"
    } elseif {[string match "*DRT-0206*" $message]} {
      set names [open_nets_from_log]
      if {[llength $names] == 0} {
        error "DRT-0206, and no open net named in the log: $message"
      }
      if {[file exists $::open_nets_file]} {
        set channel [open $::open_nets_file]
        set names [concat $names [split [string trim [read $channel]] \n]]
        close $channel
      }
      set names [lsort -unique $names]
      set channel [open $::open_nets_file w]
      puts $channel [join $names \n]
      close $channel
      puts "detailed_route stopped with DRT-0206; [llength $names] open nets in $::open_nets_file"
      set retry $::env(RESULTS_DIR)/[file rootname $::env(NFE_ROUTE_OUTPUT)]_retry
      file copy -force $::env(RESULTS_DIR)/$::eco_input ${retry}.odb
      set channel [open ${retry}.txt w]
      puts $channel $::antenna_start
      close $channel
      error "DRT-0206: this session's input copied to ${retry}.odb for a fresh session"
    } else {
      error $message
    }
  }
  error "detailed_route stopped on congested guides twice"
}

# Detailed routing, then antennas for up to NFE_ANTENNA_ROUNDS rounds
# A fresh session after DRT-1231 counts the antenna rounds already made (NFE_ANTENNA_DONE).
set ::antenna_done [expr {[info exists ::env(NFE_ANTENNA_DONE)] ? $::env(NFE_ANTENNA_DONE) : 0}]
set ::antenna_start $::antenna_done
set route_args [list -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1]
if {[llength $unrouted] > 0} {
  route_details $route_args
}

set antenna_rounds $::env(NFE_ANTENNA_ROUNDS)
while {$::antenna_done < $antenna_rounds && [check_antennas]} {
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
  set ::round_diode_nets {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend ::round_diode_nets [$net getName]
        }
      }
    }
  }
  set ::round_diode_nets [lsort -unique $::round_diode_nets]
  puts "Antenna round [expr {$::antenna_done + 1}]: [expr {[llength [$::block getInsts]] - [dict size $before]}] diodes on [llength $::round_diode_nets] nets"
  incr ::antenna_done
  route_details $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log

# Diodes on clock nets
# repair_antennas cannot leave nets out, so every diode that lands on a clock net is listed.
set diode_file $::env(REPORTS_DIR)/${output}_clock_diodes.txt
write_clock_net_diodes $diode_file
lassign [clock_net_diodes [clock_tree_nets]] diodes diode_nets
puts "Antenna diodes on clock nets after the reroute: $diodes on $diode_nets nets, listed in $diode_file"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
# A failed check is reported and left to sign-off's placement check, which judges the layout.
if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
}

# Every net must have its wires now
set unrouted_file $::env(REPORTS_DIR)/${output}_unrouted.txt
set left [report_unrouted_nets $::block $unrouted_file]
if {$left > 0} {
  error "$left signal nets have no wire after the reroute, listed in $unrouted_file"
}
puts "Signal nets without wires after the reroute: 0"

write_db $::env(RESULTS_DIR)/$::env(NFE_ROUTE_OUTPUT)
puts [format "Repair routing took %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
