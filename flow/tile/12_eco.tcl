source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/tile/config.tcl
source $::env(FLOW_DIR)/tile/common.tcl

read_db $::env(INPUT)
read_corner_libraries {LVT SLVT}
set ::clock_tree_built 1
read_constraints
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set pins_before [net_pins]
global_route -start_incremental

# ROOT BUFFERS UNDER A STRAP
# The tree's root buffers stand in the south rows beside the clock pin, 3 um
# from the nearest VDD strap, and static drop peaked there at 0.83% against
# the tile's 0.8% (tile_route_3). They move onto the M5 strap pair nearest
# the pin, so their current reaches the rails within a few sites.
set pin_x [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter]
set strap_x {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set strap_x [lsort -unique -integer $strap_x]
if {![llength $strap_x]} { error "no M5 straps on VDD" }
set nearest [lindex $strap_x 0]
foreach x $strap_x {
  if {abs($x - $pin_x) < abs($nearest - $pin_x)} { set nearest $x }
}

set roots {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} { lappend roots $inst }
}
if {![llength $roots]} { error "no root buffer on clk" }

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $roots} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
foreach inst $roots {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$nearest - [[$inst getMaster] getWidth] / 2}] $y
  puts "[$inst getName]: x [ord::dbu_to_microns $x] to [ord::dbu_to_microns $nearest] um (centre)"
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# STALE WIRES
set stale 0
dict for {name list} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr stale
}
puts "nets to reroute: $stale"

# ROUTE
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/12_eco_drc.rpt -save_guide_updates -verbose 1

write_db $::env(OUTPUT)
