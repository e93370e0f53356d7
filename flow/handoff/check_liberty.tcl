source [file join [file dirname [info script]] .. .. scripts checks common.tcl]

run_check LIBERTY {
  set design  [input DESIGN]
  set netlist [input_file NETLIST]
  set views   [input VIEWS]
  set supply  [input SUPPLY_PINS "VDD VSS"]
  input FLOW_HOME

  # FLAT INSERTION
  # Figures of the clock insertion check at each corner, for the top's views
  set flat {}
  if {[info exists ::env(INSERTION_FIGURES)]} {
    set distance [input INSERTION_DISTANCE]
    foreach file $::env(INSERTION_FIGURES) {
      if {![file isfile $file]} { check_fail "no insertion figures $file" }
      set stream [open $file]
      set figures [read $stream]
      close $stream
      foreach key {corner clock derates without_driver} {
        if {![dict exists $figures $key]} { check_fail "$file has no $key" }
      }
      dict set flat [dict get $figures corner] $figures
    }
  }

  # NETLIST PORTS
  # The level's routed netlist, linked on the slow cells and, for the top,
  # the tile's view.
  suppress_msg 1212
  source [file join [file dirname [info script]] .. common asap7.tcl]
  foreach vt {LVT SLVT} {
    foreach lib [liberty_files SS $vt] { read_liberty $lib }
  }
  if {[info exists ::env(TILE_LIB)]} { read_liberty [input_file TILE_LIB] }
  read_verilog $netlist
  if {![link_design $design]} { check_fail "$design does not link" }
  set expected [lsort [lmap port [get_ports *] { list [get_full_name $port] [get_property $port direction] }]]

  # EACH VIEW
  set summary {}
  foreach view $views {
    if {![file isfile $view]} { check_fail "no view $view" }
    read_liberty $view
    set library [sta::find_liberty [file rootname [file tail $view]]]
    if {$library eq "NULL"} { check_fail "$view does not name its library [file rootname [file tail $view]]" }
    set cell [$library find_liberty_cell $design]
    if {$cell eq "NULL"} { check_fail "$view has no cell $design" }

    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port name] in $supply} continue
      set bits [list [$port name]]
      if {[$port has_members]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} { lappend bits [[$members next] name] }
        $members finish
      }
      foreach bit $bits { lappend ports [list $bit [sta::liberty_port_direction $port]] }
    }
    $iterator finish
    set ports [lsort $ports]
    if {$ports ne $expected} {
      set missing [lmap entry $expected { if {$entry ni $ports} { set entry } else continue }]
      set extra   [lmap entry $ports { if {$entry ni $expected} { set entry } else continue }]
      check_fail "$view: ports differ from $netlist; missing [llength $missing] ([lrange $missing 0 2]), extra [llength $extra] ([lrange $extra 0 2])"
    }

    set roles {}
    foreach arc_set [$cell timing_arc_sets] { dict incr roles [$arc_set role] }
    foreach role {setup hold {Reg Clk to Q}} {
      if {![dict exists $roles $role]} { check_fail "$view has no $role arcs (found: $roles)" }
    }

    # CLOCK INSERTION
    # Each clock pin's clock tree path arcs give the level's own insertion,
    # which the level above balances against; the earliest must not be later
    # than the latest.
    set stream [open $view]
    set text [read $stream]
    close $stream
    set insertion {}
    foreach block [lrange [split [string map [list "pin(" \x01] $text] \x01] 1 end] {
      regexp {^"([^"]+)"} $block -> pin
      foreach {match sense side rise fall} [regexp -all -inline {timing_sense : (\w+);\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} $block] {
        if {$sense eq "positive_unate"} { dict set insertion $pin $side [list $rise $fall] }
      }
    }
    if {![dict size $insertion]} { check_fail "$view has no clock tree path arcs" }
    set latencies {}
    dict for {pin sides} $insertion {
      if {![dict exists $sides min] || ![dict exists $sides max]} { check_fail "$view: $pin lacks a min or max clock tree path" }
      foreach early [dict get $sides min] late [dict get $sides max] edge {rise fall} {
        if {$early > $late} { check_fail "$view: $pin clock insertion, $edge, earliest [format %.1f $early] ps after latest [format %.1f $late] ps" }
      }
      lappend latencies "$pin [format %.1f [lindex [dict get $sides min] 0]] to [format %.1f [lindex [dict get $sides max] 0]] ps"
    }

    # The clock tree paths are the un-derated arrivals at the earliest and
    # latest register clock pin from an ideal edge at the port, since
    # write_timing_model sets the derates aside and the view has no port
    # driver. Each derate scales every delay on a path and no slew, so the
    # early and late derate times the two arcs give the flat figures taken
    # without the driver, up to the rounding of both files.
    set corner [lindex [split [file rootname [file tail $view]] _] end]
    if {[dict size $flat]} {
      if {![dict exists $flat $corner]} { check_fail "no flat insertion figures at corner $corner for $view" }
      set figures [dict get $flat $corner]
      set clock [dict get $figures clock]
      if {![dict exists $insertion $clock]} { check_fail "$view has no clock tree path on $clock" }
      set faults {}
      foreach {side arc extreme} {early min earliest late max latest} {
        lassign [dict values [dict get $figures derates $side]] cells nets
        if {$cells != $nets} { check_fail "$side derates differ on cells ($cells) and nets ($nets), which this comparison does not cover" }
        set scaled [expr {$cells * [lindex [dict get $insertion $clock $arc] 0]}]
        lassign [dict get $figures without_driver $extreme] reference pin
        set difference [expr {$scaled - $reference}]
        set text [format "%s %s insertion, rise: %.2f ps x %s = %.2f ps against flat %.2f ps at %s, difference %.2f ps" \
          [file tail $view] $extreme [lindex [dict get $insertion $clock $arc] 0] $cells $scaled $reference $pin $difference]
        puts $text
        if {abs($difference) > $distance} { lappend faults "$text, beyond $distance ps" }
        lappend latencies [format "%s %s %.1f ps as flat" $clock $extreme $scaled]
      }
      if {[llength $faults]} { check_fail [join $faults "; "] }
    }
    lappend summary "[file tail $view] [llength $ports] ports, [dict get $roles setup] setup, [dict get $roles hold] hold, [dict get $roles {Reg Clk to Q}] clock-to-output arcs, insertion [join $latencies {, }]"
  }

  # LATE VIEWS
  # PAIRS lists each view with its late twin (liberty_late.tcl): the same
  # text line for line, but for the library's name and the values of the
  # clock-to-output tables, none of which may lie below the view's.
  if {[info exists ::env(PAIRS)]} {
    set pairs $::env(PAIRS)
    if {![llength $pairs] || [llength $pairs] % 2} { check_fail "PAIRS does not list views in pairs: $pairs" }
    foreach {view late} $pairs {
      if {$view ni $views || $late ni $views} { check_fail "pair $view, $late: both must be among VIEWS" }
      set lines {}
      foreach file [list $view $late] {
        set stream [open $file]
        lappend lines [split [read -nonewline $stream] "\n"]
        close $stream
      }
      lassign $lines early_lines late_lines
      if {[llength $early_lines] != [llength $late_lines]} {
        check_fail "[file tail $late] has [llength $late_lines] lines, [file tail $view] [llength $early_lines]"
      }
      set name [file rootname [file tail $view]]
      if {[lindex $early_lines 0] ne "library ($name) \{" || [lindex $late_lines 0] ne "library (${name}_late) \{"} {
        check_fail "[file tail $late]: first lines [lindex $early_lines 0] and [lindex $late_lines 0], not the libraries $name and ${name}_late"
      }
      set pin ""
      set type ""
      set table ""
      set tables 0
      set low ""
      set high ""
      for {set number 1} {$number < [llength $early_lines]} {incr number} {
        set early [lindex $early_lines $number]
        set other [lindex $late_lines $number]
        if {[regexp {^\s*pin\("([^"]+)"\)} $early -> pin]} { set type "" }
        regexp {timing_type : (\w+);} $early -> type
        if {[regexp {^\s*cell_(rise|fall)\(} $early -> rf] && $type eq "rising_edge"} { set table $pin/$rf }
        set values [expr {$table ne "" && [regexp {^\s*values\("([^"]+)"\);$} $early -> early_values]}]
        if {$values} {
          if {![regexp {^\s*values\("([^"]+)"\);$} $other -> late_values]} {
            check_fail "[file tail $late] line [expr {$number + 1}]: no values line for $table"
          }
          set early_values [split $early_values ,]
          set late_values [split $late_values ,]
          if {[llength $early_values] != [llength $late_values]} { check_fail "[file tail $late]: $table has [llength $late_values] values, the view [llength $early_values]" }
          foreach e $early_values l $late_values {
            set above [expr {$l - $e}]
            if {$above < -0.00001} { check_fail "[file tail $late]: $table [format %.5f $l] ps below the view's [format %.5f $e] ps" }
            set low [expr {$low eq "" ? $above : min($low, $above)}]
            set high [expr {$high eq "" ? $above : max($high, $above)}]
          }
          incr tables
          set table ""
        } elseif {$early ne $other} {
          check_fail "[file tail $late] line [expr {$number + 1}] differs from the view outside a clock-to-output table: $other"
        }
      }
      if {!$tables} { check_fail "[file tail $view] has no clock-to-output tables" }
      lappend summary [format "%s: %d clock-to-output tables %.1f to %.1f ps above %s, every other line equal" \
        [file tail $late] $tables $low $high [file tail $view]]
    }
  }
  check_pass "$design: [join $summary {; }]"
}
