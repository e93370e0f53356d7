source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/tile/config.tcl

read_db $::env(INPUT)

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_xmin    [ord::dbu_to_microns [$core xMin]]
set core_ymax    [ord::dbu_to_microns [$core yMax]]
set column_width [expr {[ord::dbu_to_microns [$core dx]] / $columns}]

proc area {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $total
}

proc register {inst} {
  return [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]
}

# Combinational cells behind the registers' inputs, within one unit.
proc fanin_cone {registers prefix} {
  set cone {}
  set queue $registers
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[register $source] || [dict exists $cone $source]} continue
        if {[string first $prefix [$source getName]] != 0} continue
        dict set cone $source 1
        lappend queue $source
      }
    }
  }
  return [dict keys $cone]
}

# SLICE MEMBERS
# A column takes the adder tree, the final add, rounding and saturation, and
# their registers: the cones of sum_q, carry_q and sample back to the
# product registers. The table read and sign, with the product registers,
# join the phase's table group, since every entry bit of the phase would
# otherwise climb into each of its four columns.
set home {}
for {set column 0} {$column < $columns} {incr column} {
  set prefix "g_column\\\[$column\\\].u_slice."
  set phase [expr {$column / 4}]
  set tree_registers {}
  set read_registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0 || ![register $inst]} continue
    if {[regexp {\.(sum_q|carry_q|sample)\\\[} $name]} {
      lappend tree_registers $inst
    } else {
      lappend read_registers $inst
    }
  }
  foreach inst [concat $tree_registers [fanin_cone $tree_registers $prefix]] { dict set home $inst column_$column }
  foreach inst [concat $read_registers [fanin_cone $read_registers $prefix]] { dict set home $inst table_$phase }
}

# TABLE MEMBERS
# Phase s feeds columns 4s to 4s+3: its entries, their output inverters,
# clock gates and scan-enable buffers go below those four columns.
set entry_bits [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] {u_coef.coefficient*}]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_coef\.coefficient\\\[(\d+)\\\]} $name -> bit]} {
    set phase [expr {$bit * 3 / $entry_bits}]
    dict set home $inst table_$phase
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      set load [$iterm getInst]
      if {[string match {u_coef.*} [$load getName]] && [string match {INVx*} [[$load getMaster] getName]]} {
        dict set home $load table_$phase
      }
    }
  } elseif {[regexp {^u_coef\.g_phase\\\[(\d+)\\\]\.} $name -> phase]} {
    dict set home $inst table_$phase
  }
}

# REMAINING CELLS
# The slices' output inverters, the table's write decode and the
# scan-enable buffers lie outside those cones. Each joins the group that
# holds most of its drivers and loads; the passes let a branch buffer
# follow its leaves.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    if {[dict exists $home $inst] || ![regexp {^(g_column|u_coef)} [$inst getName]]} continue
    set votes {}
    foreach neighbour [neighbours $inst] {
      if {[dict exists $home $neighbour]} { dict incr votes [dict get $home $neighbour] }
    }
    if {[dict size $votes]} {
      dict set home $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
}

set groups {}
dict for {inst group} $home { dict lappend groups $group $inst }

# FENCES
# Every column holds the same slice and every phase the same table, so the
# largest of each sets the height, rounded up to whole rows.
proc fence {name left bottom right top insts} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts [format "%-10s %5d cells %7.1f um2 in %6.3f x %6.3f um" $name [llength $insts] [area $insts] \
    [expr {$right - $left}] [expr {$top - $bottom}]]
}

proc band_rows {prefix count width} {
  global groups column_density row_height
  set largest 0.0
  for {set i 0} {$i < $count} {incr i} {
    set largest [expr {max($largest, [area [dict get $groups $prefix$i]])}]
  }
  return [expr {int(ceil($largest / ($width * $column_density) / $row_height))}]
}

set column_bottom [expr {$core_ymax - [band_rows column_ $columns $column_width] * $row_height}]
for {set column 0} {$column < $columns} {incr column} {
  set left [expr {$core_xmin + $column * $column_width}]
  fence column_$column $left $column_bottom [expr {$left + $column_width}] $core_ymax [dict get $groups column_$column]
}

# The table groups get no fence. Fenced, their top rows packed against the
# columns and global routing wanted 262 mm of wire, 70% of M3; unfenced,
# 201 mm and 56%, and each phase still lies under its own four columns
# (tile_place_6).

# OUTPUT REGISTERS
# Bit 0 to bit 7 upwards in the top eight rows, centred on the column and
# fixed, so the eight wires to the pins above stay short and equal. Where a
# tap sits at the centre, the register steps aside by whole sites.
set site_dbu [ord::microns_to_dbu $site_width]
foreach row [$block getRows] { dict set row_orient [[$row getBBox] yMin] [$row getOrient] }

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} { dict lappend fixed [lindex [$inst getLocation] 1] [$inst getBBox] }
}

proc blocked {row_y left right} {
  global fixed
  if {![dict exists $fixed $row_y]} { return 0 }
  foreach box [dict get $fixed $row_y] {
    if {$left < [$box xMax] && $right > [$box xMin]} { return 1 }
  }
  return 0
}

for {set column 0} {$column < $columns} {incr column} {
  set centre [expr {$core_xmin + ($column + 0.5) * $column_width}]
  for {set bit 0} {$bit < 8} {incr bit} {
    set inst [$block findInst "g_column\\\[$column\\\].u_slice.sample\\\[$bit\\\]\$_DFF_P_"]
    if {$inst eq "NULL"} { error "no output register for column $column bit $bit" }
    set width [[$inst getMaster] getWidth]
    set y [ord::microns_to_dbu [expr {$core_ymax - (8 - $bit) * $row_height}]]
    set x [ord::microns_to_dbu [expr {$core_xmin + $site_width * round(($centre - [ord::dbu_to_microns $width] / 2 - $core_xmin) / $site_width)}]]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set left [expr {$x + $step * $site_dbu}]
      if {![blocked $y $left [expr {$left + $width}]]} break
    }
    if {[blocked $y $left [expr {$left + $width}]]} { error "no free sites for column $column bit $bit" }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(OUTPUT)
