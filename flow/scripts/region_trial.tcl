# Free-branch region trial: the regions on the floorplan, then global placement
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
source $::env(NFE_FLOW_DIR)/scripts/free_region.tcl
global_placement -density $::env(PLACE_DENSITY)

# Sinks inside their region
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set inside 0
  set outside 0
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      incr inside
    } else {
      incr outside
    }
  }
  puts "[$group getName]: $inside sinks inside, $outside outside"
}
