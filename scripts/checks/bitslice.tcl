source [file join [file dirname [info script]] common.tcl]

run_check BITSLICE {
  set limit   [input LIMIT 2.0]
  set columns 12
  set bits    8
  read_db [input_file DB]
  set block [ord::get_db_block]

  # COLUMNS
  set core [$block getCoreArea]
  set core_xmin    [ord::dbu_to_microns [$core xMin]]
  set column_width [expr {[ord::dbu_to_microns [$core dx]] / $columns}]
  puts [format "core %.3f um wide from x = %.3f, columns %.3f um" [ord::dbu_to_microns [$core dx]] $core_xmin $column_width]

  # COLUMN REGISTERS
  # The adder tree's sum and carry registers and the output register of
  # column c, with whatever suffix synthesis added. Output bit b is
  # g_column[c].u_slice.sample[b].
  set found {}
  set tree {}
  set unplaced {}
  foreach inst [$block getInsts] {
    if {![regexp {^g_column\\?\[(\d+)\\?\]\.u_slice\.(sample|sum_q|carry_q)\\?\[(\d+)\\?\]} [$inst getName] -> column kind bit]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {$column >= $columns} { check_fail "unexpected column register [$inst getName]" }
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    if {$kind ne "sample"} {
      dict lappend tree $column $inst
      continue
    }
    if {$bit >= $bits} { check_fail "unexpected output register [$inst getName]" }
    if {[dict exists $found $column $bit]} { check_fail "two output registers for column $column bit $bit" }
    dict set found $column $bit $inst
  }

  set count [tcl::mathop::+ 0 {*}[lmap column [dict keys $found] {dict size [dict get $found $column]}]]
  if {$count < $columns * $bits} { check_fail "$count output registers found, [expr {$columns * $bits}] expected" }
  if {[dict size $tree] < $columns} { check_fail "adder-tree registers found in [dict size $tree] of $columns columns" }
  if {[llength $unplaced]} { check_fail "[llength $unplaced] column registers unplaced: [lrange $unplaced 0 3]" }

  # DISTANCE TO COLUMN CENTRE
  proc centre_x {inst} {
    set box [$inst getBBox]
    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }

  set worst 0.0
  set worst_name ""
  set over 0
  set total 0
  set unordered 0
  for {set column 0} {$column < $columns} {incr column} {
    set centre [expr {$core_xmin + ($column + 0.5) * $column_width}]
    set column_worst 0.0
    set registers [dict get $tree $column]
    for {set bit 0} {$bit < $bits} {incr bit} { lappend registers [dict get $found $column $bit] }
    foreach inst $registers {
      set distance [expr {abs([centre_x $inst] - $centre)}]
      set column_worst [expr {max($column_worst, $distance)}]
      incr total
      if {$distance > $limit} { incr over }
      if {$distance >= $worst} {
        set worst $distance
        set worst_name [$inst getName]
      }
    }

    # Output bits in order, bit 0 southmost.
    for {set bit 1} {$bit < $bits} {incr bit} {
      set lower [[dict get $found $column [expr {$bit - 1}]] getLocation]
      set upper [[dict get $found $column $bit] getLocation]
      if {[lindex $upper 1] <= [lindex $lower 1]} { incr unordered }
    }
    puts [format "column %2d centre %8.3f um, %3d registers, worst %.3f um" $column $centre [llength $registers] $column_worst]
  }

  set figure [format "worst %.3f um from its column centre (%s) over %d registers, limit %s um" $worst $worst_name $total $limit]
  if {$over} { check_fail "$over registers over the limit, $figure" }
  if {$unordered} { check_fail "$unordered output bits out of order, $figure" }
  check_pass $figure
}
