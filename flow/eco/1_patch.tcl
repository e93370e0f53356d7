source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eco/common.tcl

read_db $::env(INPUT)

set db    [ord::get_db]
set block [ord::get_db_block]

# PATCH LIST
# The list names the flops and gates to add, the existing nets that may
# feed them, the pins they take over and the cells left dead.
set flops      {}
set gates      {}
set signals    {}
set reconnects {}
set ports      {}
set removals   {}

proc eco_flop {name master clock pins} { lappend ::flops [list $name $master $clock $pins] }
proc eco_gate {name master pins} { lappend ::gates [list $name $master $pins] }
proc eco_signal {local candidates} { dict set ::signals $local $candidates }
proc eco_reconnect {cell pin local} { lappend ::reconnects [list $cell $pin $local] }
proc eco_port_buffer {name master port local} { lappend ::ports [list $name $master $port $local] }
proc eco_remove {name} { lappend ::removals $name }

source $::env(PATCH)

# NEW CELLS AND NETS
# Nets of the patch that stand for existing signals are joined once the
# cells have a place; the others are created here.
set nets {}
proc local_net {local} {
  global block nets signals
  if {[dict exists $signals $local]} { return "" }
  if {![dict exists $nets $local]} { dict set nets $local [odb::dbNet_create $block $local] }
  return [dict get $nets $local]
}

set added {}
set pending {}
proc add_cell {name master pins} {
  global db block added pending
  if {[$block findInst $name] ne "NULL"} { error "cell $name exists already" }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot create $name of $master" }
  foreach {pin local} $pins {
    set net [local_net $local]
    if {$net eq ""} {
      lappend pending [list [$inst findITerm $pin] $local]
    } else {
      [$inst findITerm $pin] connect $net
    }
  }
  lappend added $inst
  return $inst
}

set clocked {}
foreach flop $flops {
  lassign $flop name master clock pins
  dict set clocked [add_cell $name $master $pins] $clock
}
foreach gate $gates {
  lassign $gate name master pins
  add_cell $name $master $pins
}

# SINKS
# An existing pin moves to the patch's net; a port whose driver has no
# buffer gets one, and its old driver lets go of the port.
set anchors {}
foreach reconnect $reconnects {
  lassign $reconnect cell pin local
  set inst [find_inst $cell]
  set iterm [$inst findITerm $pin]
  set net [local_net $local]
  if {$net eq ""} {
    detach $iterm
    lappend pending [list $iterm $local]
  } else {
    attach $iterm $net
  }
  dict lappend anchors $local [centre $inst]
}
foreach port $ports {
  lassign $port name master port_name local
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { detach $iterm }
  }
  set buffer [add_cell $name $master [list A $local]]
  [$buffer findITerm Y] connect $port_net
  touch $port_net
  set box [$bterm getBBox]
  dict lappend anchors $port_name [list [$box xCenter] [$box yCenter]]
}

# PLACES
# Each new cell goes to the mean place of what it connects to: existing
# pins on its nets, the nearest driver of each existing signal it reads,
# and the other new cells. A few rounds settle the new cells among
# themselves. Clock pins are left out; they follow the cell.
proc net_places {inst} {
  global signals block
  set places {}
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    if {[is_clock_pin $iterm] || [$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        lappend places [centre [$other getInst]]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend places [list [$box xCenter] [$box yCenter]]
      }
    }
  }
  foreach item $::pending {
    lassign $item iterm local
    if {[$iterm getInst] ne $inst} continue
    set candidates [lmap name [dict get $signals $local] {find_net $name}]
    set net [nearest_pin_net $candidates [list $x $y]]
    lappend places [nearest_place $net [list $x $y]]
  }
  return $places
}

set start {0 0}
set count 0
foreach place [concat {*}[dict values $anchors]] {
  lset start 0 [expr {[lindex $start 0] + [lindex $place 0]}]
  lset start 1 [expr {[lindex $start 1] + [lindex $place 1]}]
  incr count
}
foreach item $pending {
  set candidates [lmap name [dict get $signals [lindex $item 1]] {find_net $name}]
  if {[llength $candidates] != 1} continue
  set place [driver_place [lindex $candidates 0]]
  lset start 0 [expr {[lindex $start 0] + [lindex $place 0]}]
  lset start 1 [expr {[lindex $start 1] + [lindex $place 1]}]
  incr count
}
if {$count == 0} { error "the patch has nothing to place its cells by" }
set start [list [expr {[lindex $start 0] / $count}] [expr {[lindex $start 1] / $count}]]
foreach inst $added {
  $inst setLocation {*}$start
  $inst setPlacementStatus PLACED
}

for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set places [net_places $inst]
    if {![llength $places]} continue
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x / [llength $places] - [$master getWidth] / 2}] \
      [expr {$y / [llength $places] - [$master getHeight] / 2}]
  }
}

# EXISTING SIGNALS
# Each pin takes the net of the wanted function with a pin nearest to it:
# a repair buffer's copy of rst_n beside the cell rather than the port's
# own net.
set used {}
foreach item $pending {
  lassign $item iterm local
  set candidates [lmap name [dict get $signals $local] {find_net $name}]
  set net [nearest_pin_net $candidates [centre [$iterm getInst]]]
  attach $iterm $net
  dict lappend used [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# CLOCKS
# Each added flop hangs on the nearest leaf net of its clock, so that the
# tree above it and its other sinks stay as they are.
foreach {inst clock} $clocked {
  set net [nearest_net [clock_leaves $clock] [centre $inst]]
  attach [$inst findITerm CLK] $net
  dict lappend used [$net getName] "[$inst getName]/CLK"
}

# DEAD CELLS
# Each must drive nothing but other dead cells.
set removed {}
set released {}
set dead [lmap name $removals {find_inst $name}]
foreach inst $dead {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads [lmap other [$net getITerms] {expr {[$other getInst] in $dead ? [continue] : $other}}]
    if {[llength $loads] || [llength [$net getBTerms]]} { error "[$inst getName] still drives [$net getName]" }
  }
}
foreach inst $dead {
  lappend removed "[$inst getName] [[$inst getMaster] getName] [centre $inst]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    lappend released [$iterm getNet]
    detach $iterm
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $released] {
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  odb::dbNet_destroy $net
}

# RECORD
set lines {}
foreach inst $added { lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]" }
write_list $::env(BUILD_DIR)/cells_added.txt $lines
write_list $::env(BUILD_DIR)/cells_removed.txt $removed
set lines {}
dict for {net pins} $used { lappend lines "$net [join $pins { }]" }
write_list $::env(REPORT_DIR)/1_patch_signals.txt $lines
puts "patch: [llength $added] cells added, [llength $removed] removed, [llength [open_nets]] nets to route"

write_db $::env(OUTPUT)
