set checks_dir [file join [file dirname [info script]] .. .. scripts checks]
source [file join $checks_dir common.tcl]

run_check VIEW_TIMING {
  set model   [input MODEL]
  set figures [input FIGURES]
  if {$model ni {views flat}} { check_fail "MODEL $model is neither views nor flat" }

  # DESIGN
  # Flat: both netlists and both SPEFs, loaded as the flat timing check does.
  # Views: the top's netlist and SPEF, each tile a cell of its Liberty view.
  if {$model eq "flat"} {
    # flat_design.tcl reads the SPEFs again after the constraints. With a
    # written SDC, which starts no timing update of its own, OpenSTA then
    # times the tiles' nets wrongly (setup -163.3 ps inside a tile against
    # +49.1 ps, handoff_1), so timing is updated right after the SDC.
    trace add execution read_sdc leave {apply {args { sta::worst_slack_cmd max }}}
    source [file join $checks_dir flat_design.tcl]
    if {[llength $unannotated]} { check_fail "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]" }
  } else {
    set corner      [input CORNER]
    set top_netlist [input_file TOP_NETLIST]
    set top_spef    [input_file TOP_SPEF]
    set tile_lib    [input_file TILE_LIB]
    set sdc         [input_file SDC]
    set top_module  [input TOP txmap]
    set tile_module [input TILE txmap_tile]
    input FLOW_HOME
    suppress_msg 1212
    source [file join [file dirname [info script]] .. common asap7.tcl]
    foreach vt {LVT SLVT} {
      foreach lib [liberty_files $corner $vt] { read_liberty $lib }
    }
    read_liberty [driver_liberty $corner]
    # A late view, where given, times setup (read_liberty -max) and the
    # view hold (-min); alone, the view times both.
    if {[info exists ::env(TILE_LIB_LATE)]} {
      read_liberty -min $tile_lib
      read_liberty -max [input_file TILE_LIB_LATE]
    } else {
      read_liberty $tile_lib
    }
    read_verilog $top_netlist
    if {![link_design $top_module]} { check_fail "$top_module does not link" }
    set tiles [get_cells * -filter "ref_name == $tile_module"]
    if {![llength $tiles]} { check_fail "no instance of $tile_module in $top_module" }
    foreach tile $tiles {
      if {![$tile is_leaf]} { check_fail "[get_full_name $tile] is not a cell of $tile_lib" }
    }
    if {![read_spef $top_spef]} { check_fail "cannot read $top_spef" }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $top_spef
  }
  set late_view [expr {[info exists ::env(TILE_LIB_LATE)] ? ", setup on the late view $::env(TILE_LIB_LATE)" : ""}]
  puts "$model: [llength $tiles] instances of $tile_module, corner $corner, constraints $sdc$late_view"

  # TILE BOUNDARY
  # Signal pins of every tile, by port name without the bit index. The clock
  # pin is left out, since its paths are the clock tree.
  set clock_pins [input CLOCK_PINS clk]
  set tile_names {}
  foreach tile $tiles { dict set tile_names [get_full_name $tile] 1 }
  set groups {}
  foreach direction {input output} {
    foreach pin [get_pins -of_objects $tiles -filter "direction == $direction"] {
      set port [regsub {\[\d+\]$} [get_name $pin] {}]
      if {$port in $clock_pins || ![llength [get_nets -quiet -of_objects $pin]]} continue
      dict lappend groups "$direction/$port" $pin
    }
  }
  set tile_inputs [concat {*}[lmap {key pins} $groups { if {[string match input/* $key]} { set pins } else continue }]]

  set top_endpoints [all_outputs]
  foreach pin [all_registers -data_pins] {
    if {![dict exists $tile_names [lindex [split [get_full_name $pin] /] 0]]} { lappend top_endpoints $pin }
  }

  # WORST SLACKS
  # Into a tile, the views end at its pin and flat timing runs through it.
  proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
    if {![llength $ends]} { return [list none {}] }
    return [list [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] [lindex $ends 0]]
  }
  set into [expr {$model eq "views" ? "-to" : "-through"}]
  set found {}
  set named {}
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    dict set found $check/all [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    dict set found $check/top [lindex [worst $side -to $top_endpoints] 0]
    dict set found $check/into [lindex [worst $side $into $tile_inputs] 0]
    dict for {key pins} $groups {
      lassign [worst $side [expr {[string match input/* $key] ? $into : "-through"}] $pins] slack end
      dict set found $check/$key $slack
      if {$model ne "views" || $end eq ""} continue

      # The views name each group's worst path by its end outside the tile.
      # Path pins run from the endpoint back, through the launching clock.
      set path_pins [[$end path] pins]
      if {[string match input/* $key]} {
        foreach start $path_pins {
          if {[$start is_top_level_port] || [sta::is_clock $start]} break
        }
        lappend named [list $check $key -from [get_full_name $start] -through [get_full_name [$end pin]]]
      } else {
        set boundary [lindex [lmap pin $path_pins { if {$pin in $pins} { set pin } else continue }] 0]
        lappend named [list $check $key -through [get_full_name $boundary] -to [get_full_name [$end pin]]]
      }
    }
  }

  # NAMED PATHS
  if {$model eq "flat"} {
    set view_figures [input_file VIEW_FIGURES]
    set stream [open $view_figures]
    set view [read $stream]
    close $stream
    if {![dict exists $view named] || ![llength [dict get $view named]]} { check_fail "$view_figures names no paths" }
    if {[dict get $view corner] ne $corner || [dict get $view sdc] ne $sdc} {
      check_fail "$view_figures comes from corner [dict get $view corner] and [dict get $view sdc]"
    }
    set named [dict get $view named]
  }
  foreach entry $named {
    set route [lassign $entry check key]
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set arguments {}
    foreach {option name} $route {
      set object [concat [get_pins -quiet $name] [get_ports -quiet $name]]
      if {![llength $object]} { check_fail "no pin or port $name for the $check path of $key" }
      lappend arguments $option $object
    }
    dict set found $check/path/$key [lindex [worst $side {*}$arguments] 0]
    puts "$check path of $key: [dict get $found $check/path/$key] ps, [join $route]"
  }

  set stream [open $figures w]
  puts $stream [list model $model corner $corner sdc $sdc figures $found named $named]
  close $stream
  if {$model eq "views"} {
    check_pass "views, corner $corner: setup WNS [dict get $found setup/all] ps, hold WNS [dict get $found hold/all] ps, [llength $named] paths named"
  }

  # AGAINST THE VIEWS
  # The tiles' own paths are left out, since the views hold them in their
  # arcs, and so is the worst into all tiles, which repeats a group. A
  # negative difference means that the views are optimistic; each check has
  # a distance for that and a bound for pessimism.
  set allowed {}
  foreach check {setup hold} {
    dict set allowed $check [list [input [string toupper $check]_OPTIMISM] [input [string toupper $check]_PESSIMISM]]
  }

  # The views are written with the scan enable free, so they keep arcs that
  # a mode's case analysis turns off in flat timing. A group whose named path
  # flat timing does not find is left out as pessimistic.
  set off {}
  foreach entry $named {
    lassign $entry check key
    if {[dict get $found $check/path/$key] eq "none"} { dict set off $check/$key 1 }
  }

  set misses 0
  set compared 0
  set extremes {setup {0 0} hold {0 0}}
  puts [format "%-28s %9s %9s %10s" figure views flat difference]
  dict for {key value} [dict get $view figures] {
    if {[string match */all $key] || [string match */into $key]} continue
    set flat [expr {[dict exists $found $key] ? [dict get $found $key] : "none"}]
    if {$flat eq "none" && $value eq "none"} continue
    set check [lindex [split $key /] 0]
    if {[dict exists $off $check/[join [lrange [split $key /] end-1 end] /]]} {
      puts [format "%-28s %9s %9s %10s  OFF IN MODE" $key $value $flat -]
      continue
    }
    incr compared
    if {$flat eq "none" || $value eq "none"} {
      puts [format "%-28s %9s %9s %10s  MISS" $key $value $flat -]
      incr misses
      continue
    }
    set difference [expr {$flat - $value}]
    lassign [dict get $allowed $check] optimism pessimism
    lassign [dict get $extremes $check] most_optimistic most_pessimistic
    dict set extremes $check [list [expr {min($most_optimistic, $difference)}] [expr {max($most_pessimistic, $difference)}]]
    set mark [expr {$difference < -$optimism ? "OPTIMISTIC" : $difference > $pessimism ? "PESSIMISTIC" : ""}]
    if {$mark ne ""} { incr misses }
    puts [format "%-28s %9.1f %9.1f %10.1f  %s" $key $value $flat $difference $mark]
  }
  if {$compared < [llength $named] - 2 * [dict size $off]} { check_fail "only $compared figures compared" }
  set ranges [lmap check {setup hold} {
    lassign [dict get $extremes $check] low high
    lassign [dict get $allowed $check] optimism pessimism
    format "%s %+.1f to %+.1f ps (allowed -%s to +%s)" $check $low $high $optimism $pessimism
  }]
  set figure "corner $corner, [file tail $sdc]: $compared figures, $misses outside, [dict size $off] groups off in this mode; flat minus views [join $ranges {, }]; setup WNS views [dict get $view figures setup/all], flat [dict get $found setup/all] ps with the tiles' own paths; hold [dict get $view figures hold/all], [dict get $found hold/all] ps"
  if {$misses} { check_fail $figure }
  check_pass $figure
}
