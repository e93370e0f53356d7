source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eco/common.tcl

read_db $::env(INPUT)

set block [ord::get_db_block]
set added [lmap name [read_list $::env(BUILD_DIR)/cells_added.txt] {find_inst $name}]

# FILL
# The fillers go for now, so that the new cells find free sites; the final
# step places them again.
remove_fillers

# CELLS WITH M2 SHAPES
# The scan flop has pins and obstructions on M2. Under a held M2 wire it
# would short, and the router does not see that, since it keeps held wires
# as they are and checks them against no cell. Each such cell therefore
# goes first to the nearest free site where no held M2 shape comes within
# the layer's spacing of its own, and is locked there while the rest are
# legalized.
set m2    [[ord::get_db_tech] findLayer M2]
set gap   [$m2 getSpacing]
set reach [ord::microns_to_dbu 12]

proc pin_box {net} {
  set places [pin_places $net]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set estimates [lmap inst $added {$inst getLocation}]
# A synchronizer's second stage is sought beside its first, which comes
# before it in the list.
proc first_stage_of {inst sited} {
  if {![regexp {^(.*\.u_sync_[a-z_]+)\.q} [$inst getName] -> sync]} { return "" }
  foreach other $sited {
    if {[string match "$sync.first_stage*" [$other getName]]} { return $other }
  }
  return ""
}

set sited {}
foreach inst $added {
  set master [$inst getMaster]
  if {![llength [master_boxes $master $m2 0 0 R0]]} continue
  lassign [$inst getLocation] ex ey
  set first [first_stage_of $inst $sited]
  if {$first ne ""} { lassign [$first getLocation] ex ey }
  set window [list [expr {$ex - $reach}] [expr {$ey - $reach}] [expr {$ex + $reach}] [expr {$ey + $reach}]]
  set margin [ord::microns_to_dbu 2]

  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lassign [pin_box $net] x1 y1 x2 y2
    if {![overlaps [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] $window]} continue
    lappend held {*}[wire_boxes [$net getWire] $m2]
  }
  set cells {}
  foreach other [$block getInsts] {
    if {$other in $added && $other ni $sited} continue
    set box [$other getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[overlaps $outline $window]} { lappend cells $outline }
  }

  set width  [$master getWidth]
  set height [$master getHeight]
  set candidates {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    if {$ry < [lindex $window 1] || $ry > [lindex $window 3]} continue
    set step [[$row getSite] getWidth]
    set last [expr {$rx + ([$row getSiteCount] - 1) * $step - $width}]
    set first [expr {max($rx, $rx + (([lindex $window 0] - $rx) / $step) * $step)}]
    for {set x $first} {$x <= min($last, [lindex $window 2])} {incr x $step} {
      lappend candidates [list [expr {abs($x - $ex) + abs($ry - $ey)}] $x $ry [$row getOrient]]
    }
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - x y orient
    set outline [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {[lsearch -exact [lmap cell $cells {overlaps $cell $outline}] 1] >= 0} continue
    if {[boxes_meet [master_boxes $master $m2 $x $y $orient] $held $gap]} continue
    set chosen $candidate
    break
  }
  if {$chosen eq ""} { error "no free site clear of held M2 wires within 12 um of [$inst getName]" }
  lassign $chosen - x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend sited $inst
}
puts "cells placed clear of held M2 wires: [llength $sited]"

# LEGALIZATION
# Every cell of the start and every cell placed above is locked, so that
# only the other new cells move, each to the nearest free sites of its
# estimated place.
set status {}
set places {}
foreach inst [$block getInsts] {
  if {$inst in $added && $inst ni $sited} continue
  dict set status $inst [$inst getPlacementStatus]
  dict set places $inst [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {inst value} $status { $inst setPlacementStatus $value }
foreach inst $sited { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHECKS
set moved 0
dict for {inst place} $places {
  if {$inst in $sited} continue
  if {[$inst getLocation] ne $place} { incr moved }
}
if {$moved} { error "$moved cells of the start moved" }
set lines {}
foreach inst $added estimate $estimates {
  lassign [$inst getLocation] x y
  lassign $estimate ex ey
  lappend lines [format "%s %s %.3f %.3f moved %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {abs($x - $ex) + abs($y - $ey)}]]]
}
write_list $::env(REPORT_DIR)/3_place.txt $lines
puts [join $lines \n]

write_db $::env(OUTPUT)
