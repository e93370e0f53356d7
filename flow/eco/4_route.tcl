source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/eco/common.tcl

read_db $::env(INPUT)
set stage $::env(STAGE)
set block [ord::get_db_block]
set scratch $::env(BUILD_DIR)/$stage
file delete -force $scratch
file mkdir $scratch

# NETS
# Every net whose pins changed has lost its wire; those are routed, and
# every other wire is held as it is.
set open [open_nets]
set lines {}
foreach net $open {
  lappend lines "[$net getName] [$net getSigType] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]"
}
puts "nets to route: [llength $open], wires held: [llength [routed_signal_nets]]"

# ROUTE
# In a scratch session from the DEF, the routed wires then spliced into
# this database and checked with every net plain. A held wire in a
# violation that the router could not clear (one over a new cell's M2
# shapes, say) is routed too in the next round.
set original [def_net_entries [write_net_def $scratch/start.def]]
set new_cells [read_list $::env(BUILD_DIR)/cells_added.txt]
if {$stage eq "6_route"} { lappend new_cells {*}[read_list $::env(BUILD_DIR)/cells_repair.txt] }
set routed_in {}
set released {}
set pending $open
for {set round 1} {[llength $pending]} {incr round} {
  write_def $scratch/in_$round.def
  set route_drc $::env(REPORT_DIR)/${stage}_drc_$round.rpt
  exec env DEF_IN=$scratch/in_$round.def DEF_OUT=$scratch/out_$round.def DRC=$route_drc ROUTE_ITERATIONS=12 \
    openroad -no_init -no_splash -exit -threads [ord::thread_count] -log $scratch/route_$round.log \
    $::env(FLOW_DIR)/eco/route_held.tcl > $scratch/route_$round.out 2>@1
  splice_routes $scratch/out_$round.def $pending
  foreach net $pending { dict set routed_in [$net getName] $round }

  write_def $scratch/spliced_$round.def
  set check_drc $::env(REPORT_DIR)/${stage}_check_$round.rpt
  exec env DEF_IN=$scratch/spliced_$round.def DRC=$check_drc BOX=[change_box [dict keys $routed_in]] \
    openroad -no_init -no_splash -exit -threads [ord::thread_count] -log $scratch/check_$round.log \
    $::env(FLOW_DIR)/eco/check_route.tcl > $scratch/check_$round.out 2>@1

  # Only violations of the change count: those between two objects, one
  # of them a routed net or a new cell. The check also marks end-of-line
  # notches of single nets, on untouched wires of the start as well
  # (net1639 on M5, say), which sign-off passed in release 1.0.
  set ours 0
  set held {}
  foreach sources [concat [drc_violations $route_drc] [drc_violations $check_drc]] {
    if {[llength $sources] < 2} continue
    set nets  [lmap source $sources {expr {[regexp {^net:(.+)$} $source -> name] ? $name : [continue]}}]
    set cells [lmap source $sources {expr {[regexp {^inst:(.+)$} $source -> name] ? $name : [continue]}}]
    set changed [expr {[llength [lmap name $nets {expr {[dict exists $routed_in $name] ? $name : [continue]}}]]
                       || [llength [lmap name $cells {expr {$name in $new_cells ? $name : [continue]}}]]}]
    if {!$changed} continue
    incr ours
    foreach name $nets {
      if {![dict exists $routed_in $name]} { lappend held $name }
    }
  }
  if {!$ours} break
  set pending [lmap name [lsort -unique $held] {find_net $name}]
  if {![llength $pending] || $round == 3} { error "round $round left $ours violations of the change in $route_drc or $check_drc" }
  foreach net $pending {
    touch $net
    lappend released $net
    lappend lines "[$net getName] [$net getSigType] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] held wire in a violation"
  }
  puts "round $round: [llength $pending] held wires in violations, routed again: [lmap net $pending {$net getName}]"
}
write_list $::env(REPORT_DIR)/${stage}_nets.txt $lines

# CHECKS
# Each routed net must read back as the scratch session of its round wrote
# it, and every other net as it stood before the route.
set left [open_nets]
if {[llength $left]} { error "[llength $left] nets still without a wire: [lmap net [lrange $left 0 4] {$net getName}]" }
set final [def_net_entries [write_net_def $scratch/final.def]]
set references {}
set unequal {}
dict for {name text} $final {
  if {[dict exists $routed_in $name]} {
    set round [dict get $routed_in $name]
    if {![dict exists $references $round]} { dict set references $round [def_net_entries $scratch/out_$round.def] }
    set reference [dict get $references $round $name]
  } else {
    set reference [dict get $original $name]
  }
  if {$text ne $reference} { lappend unequal $name }
}
if {[llength $unequal]} { error "[llength $unequal] nets differ from their reference: [lrange $unequal 0 4]" }
puts "$stage: [dict size $final] nets read back, the routed ones as routed and the others as before"
puts "$stage: [dict size $routed_in] nets routed, [llength $released] of them held wires routed again"

write_db $::env(OUTPUT)
  exit
}
write_def $scratch/spliced.def
set before  [def_net_entries $scratch/in.def]
set after   [def_net_entries $scratch/spliced.def]
set scratch_entries [def_net_entries $scratch/out.def]
set spliced [lmap net [concat $open $released] {$net getName}]
set unequal {}
dict for {name text} $after {
  set reference [expr {$name in $spliced ? [dict get $scratch_entries $name] : [dict get $before $name]}]
  if {$text ne $reference} { lappend unequal $name }
}
if {[llength $unequal]} { error "[llength $unequal] nets differ from their reference: [lrange $unequal 0 4]" }
puts "$stage: [dict size $after] nets read back, the routed ones as routed and the others as before"
puts "$stage: $routed nets routed, [llength $released] of them held wires routed again"

write_db $::env(OUTPUT)
