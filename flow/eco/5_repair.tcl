source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/common.tcl
source $::env(FLOW_DIR)/eco/common.tcl

read_db $::env(INPUT)

# CORNERS
# As the top's ECO: sign-off times hold at TT too.
define_corners slow fast typical
source $platform_dir/liberty_suppressions.tcl
foreach {corner tag} {slow SS fast FF typical TT} {
  foreach vt {LVT SLVT} {
    foreach lib [liberty_files $tag $vt] { read_liberty -corner $corner $lib }
  }
  read_liberty -corner $corner [driver_liberty $tag]
  read_liberty -corner $corner $::env(TILE_LIB_$tag)
}
set ::clock_tree_built 1
read_constraints

source $rc_script
set_top_layer_rc
set_dont_use $repair_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# PARASITICS
# The routed patch's extraction, read for each corner as the final stage
# does.
set block [ord::get_db_block]
foreach corner {slow fast typical} { read_spef -corner $corner $::env(SPEF) }
report_summary 5_repair_input
puts "5_repair_input: [sta::max_slew_violation_count] slew misses, [sta::endpoint_violation_count min] hold misses"

# CHANGED NETS
# Only the nets that the change routed may take a repair; every other net
# is held, and no cell of the start is resized.
set changed [read_list $::env(REPORT_DIR)/4_route_nets.txt]
set changed_nets [lmap name $changed {find_net $name}]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed_nets} continue
  $net setDoNotTouch 1
  lappend held $net
}
set masters {}
set pins_before {}
foreach inst [$block getInsts] { dict set masters $inst [[$inst getMaster] getName] }
foreach net $changed_nets { dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]] }

# Worst slack at the loads of the changed nets.
proc report_changed {stage nets} {
  set worst_setup ""
  set worst_hold ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} { error "no timing pin [$iterm getName]" }
      foreach {kind variable} {max worst_setup min worst_hold} {
        set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack eq "" || $slack == 1e30 || $slack eq "INF"} continue
        if {[set $variable] eq "" || $slack < [set $variable]} { set $variable $slack }
      }
    }
  }
  puts "$stage: loads of the changed nets: setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps"
}
report_changed 5_repair_input $changed_nets

# SLEW AND HOLD REPAIR
repair_design -slew_margin 20
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin

foreach net $held { $net setDoNotTouch 0 }
report_summary 5_repair
report_changed 5_repair $changed_nets

# CHECKS
set resized {}
dict for {inst master} $masters {
  if {[[$inst getMaster] getName] ne $master} { lappend resized [$inst getName] }
}
if {[llength $resized]} { error "the repair resized cells of the start: [lrange $resized 0 4]" }
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst]} { lappend buffers $inst }
}
puts "repair buffers: [llength $buffers]"

# LEGALIZATION
# The repair's buffers move to free sites beside their places; every other
# cell is locked.
set status {}
foreach inst [$block getInsts] {
  if {$inst in $buffers} continue
  dict set status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {inst value} $status { $inst setPlacementStatus $value }
check_placement -verbose

# STALE WIRES
# A net that the repair split or that a buffer now drives loses its wire.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $pins_before $name]} continue
  if {[lsort [lmap iterm [$net getITerms] {$iterm getName}]] ne [dict get $pins_before $name]} { touch $net }
}
set lines [lmap inst $buffers {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]}]
write_list $::env(BUILD_DIR)/cells_repair.txt $lines
puts "nets to route again: [llength [open_nets]]"

write_db $::env(OUTPUT)
