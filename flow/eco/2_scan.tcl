source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eco/common.tcl

read_db $::env(INPUT)

set db    [ord::get_db]
set block [ord::get_db_block]
set added [lmap name [read_list $::env(BUILD_DIR)/cells_added.txt] {find_inst $name}]

# SCAN FLOP SWAP
# As in the top's scan stage: SDFH keeps D, CLK and QN; SE takes the
# nearest leaf of the scan enable tree.
set enable_leaves [scan_enable_leaves scan_en]
set flops {}
foreach inst $added {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  attach [$flop findITerm SE] [nearest_net $enable_leaves [centre $flop]]
  lappend flops $flop
}
set remaining [lmap inst [$block getInsts] {expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {[llength $remaining]} { error "plain flops left: [lmap inst $remaining {$inst getName}]" }
puts "scan flops: [llength $flops] swapped"

# CHAINS
# A chain from its scan input, as its flops in order, each with the pin
# that carries the chain on from its QN: the next flop's SI, or a buffer or
# inverter on the way there.
proc chain_flops {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next ""
    set pending [list [list $net ""]]
    while {[llength $pending] && $next eq ""} {
      lassign [lindex $pending 0] current origin
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set from [expr {$origin eq "" ? $iterm : $origin}]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          set link $from
          break
        }
        if {[regexp {^(BUF|INV)} $master]} { lappend pending [list [[$inst findITerm Y] getNet] $from] }
      }
    }
    if {$next eq ""} break
    if {[llength $flops]} { lset flops end 1 $link }
    lappend flops [list $next ""]
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# The pin that carries the chain out of the last flop reaches the scan
# output through its buffer.
proc chain_end_link {chain flop} {
  set net [[$flop findITerm QN] getNet]
  set port [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$current eq $port} { return $iterm }
      foreach other [$current getITerms] {
        if {[$other isInputSignal] && [regexp {^(BUF|INV)} [[[$other getInst] getMaster] getName]]} {
          lappend pending [[[$other getInst] findITerm Y] getNet]
        }
      }
    }
  }
  error "chain $chain: no path from [$flop getName] to its scan output"
}

proc first_stage {inst} {
  return [regexp {\.u_sync_[a-z_]+\.first_stage} [string map {\\ {}} [$inst getName]]]
}

# A new flop goes into the chain after the given flop: it reads that flop's
# QN, and the pin that carried the chain on reads the new flop instead.
proc insert_after {flop link inst} {
  attach [$inst findITerm SI] [[$flop findITerm QN] getNet]
  attach $link [[$inst findITerm QN] getNet]
}

# CORE AND BUS CHAINS
# Chains 16 to 19 hold the clk flops, chain 20 the hclk flops. A new flop
# joins its clock's chain after the nearest flop of the south strip, never
# after a synchronizer's first stage. A synchronizer's two stages go in
# together, first stage then second, so that the first feeds only the
# second in both modes.
set strip_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set low [[$inst getBBox] yMin]
  if {$strip_top eq "" || $low < $strip_top} { set strip_top $low }
}
set chains {}
set report {}
foreach chain {16 17 18 19 20} {
  set elements [chain_flops $chain]
  lset elements end 1 [chain_end_link $chain [lindex $elements end 0]]
  dict set chains $chain $elements
  lappend report "chain $chain before: [llength $elements] flops"
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach clock {clk hclk} {
    if {$net in [clock_leaves $clock]} { return $clock }
  }
  error "[$inst getName] is on neither clock"
}

set groups {}
foreach flop $flops {
  if {[first_stage $flop]} continue
  set name [string map {\\ {}} [$flop getName]]
  set group [list $flop]
  if {[regexp {^(.*\.u_sync_[a-z_]+)\.q} $name -> sync]} {
    set first [lmap inst $flops {expr {[string match "$sync.first_stage*" [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}}]
    if {[llength $first] != 1} { error "$sync: no new first stage beside its second" }
    set group [list [lindex $first 0] $flop]
  }
  lappend groups $group
}
if {[llength [concat {*}$groups]] != [llength $flops]} { error "a new first stage has no new second stage" }

foreach group $groups {
  set head [lindex $group 0]
  set clock [clock_of $head]
  set candidates [expr {$clock eq "hclk" ? {20} : {16 17 18 19}}]
  set best ""
  foreach chain $candidates {
    foreach element [dict get $chains $chain] {
      lassign $element flop link
      if {[first_stage $flop] || [lindex [centre $flop] 1] > $strip_top} continue
      set gap [distance [centre $flop] [centre $head]]
      if {$best eq "" || $gap < [lindex $best 3]} { set best [list $chain $flop $link $gap] }
    }
  }
  if {$best eq ""} { error "no place in a $clock chain for [$head getName]" }
  lassign $best chain flop link
  foreach inst $group {
    insert_after $flop $link $inst
    set flop $inst
  }
  lappend report "chain $chain: [join [lmap inst $group {$inst getName}] {, }] after [[lindex $best 1] getName]"
}

# CHECKS
foreach chain {16 17 18 19 20} {
  set elements [chain_flops $chain]
  set last [lindex $elements end 0]
  if {[first_stage $last]} { error "chain $chain ends on a first stage, [$last getName]" }
  chain_end_link $chain $last
  lappend report "chain $chain after: [llength $elements] flops"
}
foreach flop $flops {
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} { error "[$flop getName] reads its own QN" }
}
write_list $::env(REPORT_DIR)/2_scan_chains.txt $report
puts [join $report \n]

write_db $::env(OUTPUT)
