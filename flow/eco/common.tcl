# NAMES
# The database keeps a bracket inside a name escaped (u_regs._61_\[2\]),
# where the netlist writes the name plain.
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "no cell $name" }
  return $inst
}

# PLACES
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Where a net is driven: its driving cell, or its input port's pin.
proc driver_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { return [centre [$driver getInst]] }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  error "net [$net getName] has no driver"
}

proc nearest_net {nets place} {
  set best ""
  foreach net $nets {
    set gap [distance [driver_place $net] $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

# Of nets of one function, the one with a pin nearest the place: its wire
# needs the shortest branch. The driver alone can mislead, since a copy's
# loads may lie far nearer than its buffer.
proc pin_places {net} {
  set places [list [driver_place $net]]
  foreach iterm [$net getITerms] { lappend places [centre [$iterm getInst]] }
  return $places
}

proc nearest_place {net place} {
  set best ""
  foreach other [pin_places $net] {
    if {$best eq "" || [distance $other $place] < [distance $best $place]} { set best $other }
  }
  return $best
}

proc nearest_pin_net {nets place} {
  set best ""
  foreach net $nets {
    set gap [distance [nearest_place $net $place] $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

# EDITS
# A net whose pins change loses its wire, so that the route step finds every
# changed net as a net without one.
proc touch {net} {
  if {$net eq "NULL"} return
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc attach {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc detach {iterm} {
  touch [$iterm getNet]
  $iterm disconnect
}

proc is_clock_pin {iterm} {
  return [regexp {^(CLK|clk)$} [[$iterm getMTerm] getName]]
}

# A clock's leaf nets: those of its tree that reach register clock pins.
proc clock_leaves {clock} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[is_clock_pin $iterm]} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

# Leaf nets of the scan enable tree, found from the port through its buffers.
proc scan_enable_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

# CELLS OF THE CHANGE
# Every cell that the start database lacks, listed by the patch step.
proc read_list {path} {
  set stream [open $path]
  set names [lmap line [split [read $stream] \n] {expr {[string trim $line] eq "" ? [continue] : [lindex $line 0]}}]
  close $stream
  return $names
}

proc write_list {path lines} {
  set stream [open $path w]
  foreach line $lines { puts $stream $line }
  close $stream
}

# SIGNAL NETS
# Nets that the router must leave as they are: every signal and clock net
# with a wire.
proc routed_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    lappend nets $net
  }
  return $nets
}

proc open_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}

# A wire's patches in order, each as its four offsets from the point before
# it. The decoder reports a patch but Tcl cannot read its offsets, so they
# come from the encoding (opcode 14, the offsets in it and the three
# operands after it).
proc wire_patches {wire} {
  set patches {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1F) != 14} continue
    lappend patches [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
  }
  return $patches
}

# SHAPES
# A wire's shapes on one layer as {x1 y1 x2 y2}; a via counts on both of
# its metal layers with its whole outline.
proc wire_boxes {wire layer} {
  set boxes {}
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set walk  [odb::dbWirePathItr]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        if {$layer ni [list [$via getTopLayer] [$via getBottomLayer]]} continue
      } elseif {[$box getTechLayer] ne $layer} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A master's pin and obstruction shapes on one layer, placed as the
# instance would be at x, y with the given orientation.
proc master_boxes {master layer x y orient} {
  set width  [$master getWidth]
  set height [$master getHeight]
  set geometry [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend geometry {*}[$mpin getGeometry] }
  }
  set boxes {}
  foreach box $geometry {
    if {[$box getTechLayer] ne $layer} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
    lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $boxes
}

proc boxes_meet {first second gap} {
  foreach a $first {
    lassign $a ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b bx1 by1 bx2 by2
      if {$ax1 - $gap < $bx2 && $bx1 < $ax2 + $gap && $ay1 - $gap < $by2 && $by1 < $ay2 + $gap} { return 1 }
    }
  }
  return 0
}

# HELD WIRING
# The detailed router rips up and reroutes neighbours of the nets it routes,
# clock bars included, whatever their wire type. Each held net is therefore
# made special for the route, with a copy of its shapes as special wires,
# which the router keeps as they are and does not write back. Its own wire
# stays untouched under the copy; the copy goes and the net is plain again
# once the changed nets are routed. The route guides kept from the top's
# routing go, since the router stops on a guide of a special net (DRT-0218).
proc hold_nets {nets} {
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    set copy [odb::dbSWire_create $net ROUTED]

    # Segments and vias
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getVia] }
          lassign [$box getViaXY] x y
          odb::dbSBox_create $copy $via $x $y STRIPE
        } else {
          hold_box $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }

    # Patches, which the path walk leaves out; each is placed from the
    # last point of its path.
    set patches [wire_patches $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {0 0}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code <= $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
      } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
      } elseif {$code == $odb::dbWireDecoder_VIA || $code == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$code == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
      } elseif {$code == $odb::dbWireDecoder_RECT} {
        lassign [lindex $patches 0] x1 y1 x2 y2
        set patches [lrange $patches 1 end]
        lassign $point x y
        hold_box $copy $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
      }
    }
    $net clearGuides
    $net setSpecial
  }
}

proc hold_box {copy layer x1 y1 x2 y2} {
  set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
  odb::dbSBox_create $copy $layer $x1 $y1 $x2 $y2 STRIPE $direction
}

proc release_nets {nets} {
  foreach net $nets {
    foreach copy [$net getSWires] { odb::dbSWire_destroy $copy }
    $net clearSpecial
  }
}

# ROUTE SPLICE
# Each violation of a router's report as the list of its sources
# (net:NAME, inst:NAME).
proc drc_violations {report} {
  if {![file exists $report]} { error "no violation report $report" }
  set stream [open $report]
  set violations {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} { lappend violations $sources }
  }
  close $stream
  return $violations
}

# The routes of the given nets, read from a DEF's NETS section and encoded
# anew as their wires. Only what the router writes for a plain net is read:
# points with an optional extension, vias and patches.
proc splice_routes {def nets} {
  set entries [def_net_entries $def]
  set routed 0
  foreach net $nets {
    set name [$net getName]
    if {![dict exists $entries $name]} { error "$name is not in $def" }
    if {[$net getNonDefaultRule] ne "NULL"} { error "$name has a non-default rule, which the splice does not read" }
    set text [dict get $entries $name]
    if {![regexp {\+ ROUTED (.*?)\s*(;|\+ [A-Z])} $text -> route]} { error "$name has no route in $def" }
    encode_route $net [regexp -all -inline {\S+} $route]
    incr routed
  }
  return $routed
}

# Each net's entry of a DEF's NETS section, as one line of text.
proc def_net_entries {def} {
  set stream [open $def]
  set section 0
  set entries {}
  set name ""
  while {[gets $stream line] >= 0} {
    if {!$section} {
      if {[regexp {^NETS } $line]} { set section 1 }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    regexp {^\s*- (\S+)} $line -> name
    dict append entries $name " [string trim $line]"
  }
  close $stream
  return $entries
}

proc encode_route {net tokens} {
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  touch $net
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set count [llength $tokens]
  set i 0
  while {$i < $count} {
    set token [lindex $tokens $i]
    incr i
    if {$token eq "NEW"} continue
    set layer [$tech findLayer $token]
    if {$layer eq "NULL"} { error "[$net getName]: layer expected, found $token" }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    while {$i < $count && [lindex $tokens $i] ne "NEW"} {
      set token [lindex $tokens $i]
      incr i
      if {$token eq "("} {
        set values {}
        while {[lindex $tokens $i] ne ")"} { lappend values [lindex $tokens $i]; incr i }
        incr i
        if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
        if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
      } elseif {$token eq "RECT"} {
        $encoder addRect {*}[lrange $tokens [expr {$i + 1}] [expr {$i + 4}]]
        incr i 6
      } elseif {[set via [$tech findVia $token]] ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$block findVia $token]] ne "NULL"} {
        $encoder addVia $via
      } else {
        error "[$net getName]: cannot read $token in its route"
      }
    }
  }
  $encoder end
}

proc write_net_def {path} {
  write_def $path
  return $path
}

# The region of the change: the pins of the given nets, 5 um around.
proc change_box {names} {
  set xs {}
  set ys {}
  foreach name $names {
    foreach place [pin_places [find_net $name]] {
      lappend xs [lindex $place 0]
      lappend ys [lindex $place 1]
    }
  }
  set margin [ord::microns_to_dbu 5]
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}
