# Scan chains by clock domain and location, after global placement
set block [ord::get_db_block]
set die [$block getDieArea]
set chain_count 8
set domains {core_clk nand_clk apb_clk}
set scan_enable [$block findNet scan_en]

# Flops inside the clock controllers run on the functional clock in shift too, so they stay off the chains.
set controller_pattern {^u_(core|nand)_occ\.}

# A synchroniser's first stage must not drive scan_out, or it would feed more than its second stage.
set first_stage_pattern {sync\.stage\\\[0\\\]}

# Domain of every scan flop
set domain_of [dict create]
foreach clock $domains {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

set members [dict create]
set unassigned {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set name [$inst getName]
  if {[regexp $controller_pattern $name]} continue
  if {![dict exists $domain_of $name]} {
    lappend unassigned $name
    continue
  }
  dict lappend members [dict get $domain_of $name] $inst
}
if {[llength $unassigned]} {
  error "scan: [llength $unassigned] scan flops in no functional domain, first [lindex $unassigned 0]"
}

# Chains per domain
# Each domain starts with one chain, and every further chain goes to the domain whose chains
# are longest, which keeps the longest chain, and so the shift time, as short as it can be.
foreach clock $domains {
  dict set chains_of $clock 1
}
for {set given [llength $domains]} {$given < $chain_count} {incr given} {
  set longest ""
  foreach clock $domains {
    set length [expr {double([llength [dict get $members $clock]]) / [dict get $chains_of $clock]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# Position on a Hilbert curve over the die
# Consecutive flops on the curve are neighbours, and equal slices of it are compact regions.
proc scan_curve_index {inst die} {
  set side 1024
  lassign [$inst getLocation] x y
  set x [expr {min($side - 1, int(double($x - [$die xMin]) / [$die dx] * $side))}]
  set y [expr {min($side - 1, int(double($y - [$die yMin]) / [$die dy] * $side))}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc scan_connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Ports of chain i
proc scan_chain_ports {index} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  return [list $in_net $out_term]
}

# The RTL ties scan_out low, so the port loses that driver before it joins a chain.
proc scan_free_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set inputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs [$term getNet]
        }
      }
      $iterm disconnect
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
          odb::dbNet_destroy $input
        }
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Stitch
set chain 0
set report {}
foreach clock $domains {
  set ordered [lmap entry [lsort -integer -index 0 [lmap inst [dict get $members $clock] {
    list [scan_curve_index $inst $die] $inst
  }]] {lindex $entry 1}]
  set flops [llength $ordered]
  set parts [dict get $chains_of $clock]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $flops / $parts}]
    set last [expr {($part + 1) * $flops / $parts - 1}]
    set cells [lrange $ordered $first $last]

    # Move a first stage back from the end of the chain
    set end [expr {[llength $cells] - 1}]
    while {$end > 0 && [regexp $first_stage_pattern [[lindex $cells $end] getName]]} {
      incr end -1
    }
    set cells [concat [lrange $cells 0 [expr {$end - 1}]] [lrange $cells [expr {$end + 1}] end] \
      [list [lindex $cells $end]]]

    lassign [scan_chain_ports $chain] previous out_term
    foreach inst $cells {
      scan_connect_pin $inst SCD $previous
      scan_connect_pin $inst SCE $scan_enable
      set previous [scan_output_net $inst]
    }
    scan_free_output $out_term
    $out_term connect $previous
    lappend report [format "chain %d  %-8s %5d flops  %s ... %s" $chain $clock [llength $cells] \
      [[lindex $cells 0] getName] [[lindex $cells end] getName]]
    incr chain
  }
}

# Clock gates that synthesis added have their test enable tied low, and take scan_en instead.
# The controllers' own gates keep theirs low, or a capture would start on a functional edge
# that the gate let through during shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match "*sdlclkp*" [[$inst getMaster] getName]]} continue
  if {[regexp $controller_pattern [$inst getName]]} continue
  set net [[$inst findITerm SCE] getNet]
  if {$net eq $scan_enable} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match "*conb*" [[$driver getMaster] getName]]} continue
  scan_connect_pin $inst SCE $scan_enable
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  incr gates
}

# Scan pins of flops left off the chains are tied inactive
set tie_low [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set held 0
foreach inst [$block getInsts] {
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
    set tie [odb::dbInst_create $block $tie_low "[$inst getName]_scan_$pin"]
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[$inst getName]_scan_${pin}_low"]
    [$tie findITerm LO] connect $net
    $iterm connect $net
    incr held
  }
}

global_connect
puts "scan: [join $report "\nscan: "]"
puts "scan: $gates synthesised clock gates on scan_en, $held scan pins of controller flops tied low"
