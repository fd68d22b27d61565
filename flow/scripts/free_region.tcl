# Free-branch sinks near their controllers
# The free trunks run in every idle cycle, and on the fifth pass they took 4.8 of the 7.0 mW
# idle figure, because their sinks spread over 800 by 850 um of the logic band while each
# controller sits at the south edge, 450 um below the band. Every flop and gate that the free
# mux of a fast domain clocks directly therefore goes into a region at the band's south edge
# above that domain's clock pin, sized at 25% utilization of the sinks' own area. Only a trial
# sources this script (make region-trial): global placement diverged with either region type.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# South edge of the logic band: the top of the south SRAM row
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin] + ([$core dy] / 4)} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set band_bottom [expr {$band_bottom + 10 * $dbu}]

foreach {domain clock_port} {core core_clk nand nand_clk} {
  set mux [$block findInst u_${domain}_occ.u_free_mux.u_cell]
  if {$mux eq "NULL"} {
    error "free mux of $domain not found"
  }
  set free_net [[$mux findITerm X] getNet]
  set sinks {}
  set sink_area 0.0
  foreach iterm [$free_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "u_${domain}_occ.*" [$inst getName]]} continue
    lappend sinks $inst
    set master [$inst getMaster]
    set sink_area [expr {$sink_area + double([$master getWidth]) * [$master getHeight]}]
  }

  # Twice as wide as it is tall, centred over the clock pin and kept inside the core
  set width [expr {max(sqrt(2.0 * $sink_area / 0.25), 120.0 * $dbu)}]
  set height [expr {max($width / 2.0, 60.0 * $dbu)}]
  set pin_box [[$block findBTerm $clock_port] getBBox]
  set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set left [expr {max([$core xMin], min([$core xMax] - $width, $centre - $width / 2.0))}]
  # On whole sites and rows
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lassign [$row getOrigin] origin_x origin_y
  set x0 [expr {$origin_x + int(ceil(($left - $origin_x) / double($site_width))) * $site_width}]
  set x1 [expr {$origin_x + int(floor(($left + $width - $origin_x) / double($site_width))) * $site_width}]
  set y0 [expr {$origin_y + int(ceil(($band_bottom - $origin_y) / double($row_height))) * $row_height}]
  set y1 [expr {$origin_y + int(floor(($band_bottom + $height - $origin_y) / double($row_height))) * $row_height}]

  set region [odb::dbRegion_create $block free_${domain}]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region free_${domain}]
  foreach inst $sinks {
    $group addInst $inst
  }
  puts [format "Free-branch region of %s: %d sinks in (%.0f, %.0f) to (%.0f, %.0f) um" $domain \
    [llength $sinks] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
