source $::env(FLOW_DIR)/common/asap7.tcl

# SYNCHRONIZER INPUTS
# The constraints bound and exempt from hold every pin of this collection.
# A first stage outside it would be timed as an ordinary path between the
# clocks, so the change must add exactly its own synchronizer's input.
set pattern {u_*.u_sync_*.first_stage*/D}

foreach vt {LVT SLVT} {
  foreach lib [liberty_files SS $vt] { read_liberty $lib }
}
read_liberty $::env(TILE_LIB)

set counts {}
foreach netlist [list $::env(START_NETLIST) $::env(NETLIST)] {
  read_verilog $netlist
  link_design $::env(DESIGN)
  set pins [lsort [lmap pin [get_pins $pattern] {get_full_name $pin}]]
  puts "$netlist: [llength $pins] pins in $pattern"
  lappend counts $pins
}

lassign $counts before after
set added [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
set lost  [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
if {[llength $added] != 1 || [llength $lost]} {
  puts "SYNCHRONIZERS FAIL: [llength $before] pins before, [llength $after] after, added {$added}, lost {$lost}"
  exit 1
}
puts "SYNCHRONIZERS PASS: [llength $before] pins before, [llength $after] after, added $added"
