source [file join [file dirname [info script]] common.tcl]

run_check CLOCK_INSERTION {
  set insertion_limit [input INSERTION_LIMIT 600]
  set skew_limit      [input SKEW_LIMIT 100]
  set clock_name      [input CLOCK clk]
  if {![info exists ::env(CORNER)]} { set ::env(CORNER) SS }
  source [file join [file dirname [info script]] flat_design.tcl]

  if {[llength $unannotated]} {
    check_fail "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
  }

  # ARRIVALS
  # Late rise arrival at the corner with the SDC's derates, from the clock
  # edge at the port. The driving cell that the SDC puts on the port is
  # counted, as in the sign-off latency figure. Insertion and skew both use
  # late arrivals, so the skew is one derated spread and holds no early
  # against late term and no reconvergence credit.
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL"} { check_fail "no clock $clock_name in $sdc" }
  set edge_time [$clock time rise]
  sta::worst_slack_cmd max

  proc arrival {pin side} {
    global edge_time
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] end] rise $side]
    if {$path eq "NULL"} { return "" }
    return [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
  }

  # Derates on clock cells and nets, as the timer holds them
  set sdc_file [file tempfile sdc_copy]
  close $sdc_file
  write_sdc -no_timestamp $sdc_copy
  set derates {late {} early {}}
  set factors {early {cells 1.0 nets 1.0} late {cells 1.0 nets 1.0}}
  set stream [open $sdc_copy]
  foreach line [split [read $stream] "\n"] {
    if {![string match set_timing_derate* $line]} continue
    if {[string match {*\[get_*} $line]} { check_fail "derate on named objects, which this figure does not state: $line" }
    if {"-data" in $line || "-cell_check" in $line} continue
    set kind [expr {"-cell_delay" in $line ? "cells" : "-net_delay" in $line ? "nets" : "cells and nets"}]
    foreach side {late early} {
      if {"-$side" ni $line} continue
      dict lappend derates $side "[format %.3g [lindex $line end]] on $kind"
      foreach object {cells nets} {
        if {[string match *$object* $kind]} { dict set factors $side $object [lindex $line end] }
      }
    }
  }
  close $stream
  file delete $sdc_copy
  foreach side {late early} {
    set text [dict get $derates $side]
    set ${side}_text [expr {[llength $text] ? "$side derate [join $text {, }]" : "no $side derate"}]
  }
  set derate_text $late_text

  set tile_names {}
  foreach tile $tiles { dict set tile_names [get_full_name $tile] 1 }

  set flops [all_registers -clock $clock_name -edge_triggered -clock_pins]
  set arrivals {top {} tiles {}}
  set early_arrivals {}
  set unclocked {}
  foreach pin $flops {
    set name [get_full_name $pin]
    set late [arrival $pin max]
    set early [arrival $pin min]
    if {$late eq "" || $early eq ""} {
      lappend unclocked $name
      continue
    }
    set level [expr {[dict exists $tile_names [lindex [split $name /] 0]] ? "tiles" : "top"}]
    dict lappend arrivals $level [list $late $name]
    lappend early_arrivals [list $early $name]
  }
  if {[llength $unclocked]} { check_fail "[llength $unclocked] flop clock pins without a $clock_name arrival, first [lindex $unclocked 0]" }

  # Lockup latches and other level-sensitive registers are not flops
  set latches {}
  foreach cell [all_registers -clock $clock_name -level_sensitive -cells] { dict incr latches [get_property $cell ref_name] }
  set latch_text [join [lmap {master count} $latches {format "%d %s" $count $master}] {, }]

  # FIGURES BY LEVEL
  proc summary {entries} {
    set sorted [lsort -real -index 0 $entries]
    set total 0.0
    foreach entry $entries { set total [expr {$total + [lindex $entry 0]}] }
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $entries]}] [llength $entries]]
  }

  puts "arrivals: late rise arrival of $clock_name at the clock pin of every edge-triggered flop, from the edge at port $clock_name with its driving cell, corner $corner, $derate_text"
  foreach level {top tiles} {
    if {![llength [dict get $arrivals $level]]} { check_fail "no $clock_name flops found in the $level" }
    lassign [summary [dict get $arrivals $level]] first last mean count
    puts [format "%-5s %6d flops  earliest %6.1f  latest %6.1f  mean %6.1f ps  (earliest %s, latest %s)" \
      $level $count [lindex $first 0] [lindex $last 0] $mean [lindex $first 1] [lindex $last 1]]
  }
  puts "not counted: level-sensitive registers on $clock_name ([expr {[llength $latches] ? $latch_text : "none"}])"

  # Early arrivals bound hold between this block and its neighbours
  lassign [summary $early_arrivals] first last mean
  set early_figure [format "early arrivals %.1f to %.1f ps, mean %.1f, %s" [lindex $first 0] [lindex $last 0] $mean $early_text]
  puts "$early_figure (earliest [lindex $first 1], latest [lindex $last 1])"

  lassign [summary [concat [dict get $arrivals top] [dict get $arrivals tiles]]] first last mean count
  set earliest [lindex $first 0]
  set latest   [lindex $last 0]
  set skew     [expr {$latest - $earliest}]
  # FIGURES FOR THE VIEWS
  # The Liberty views are written without a driver on the clock port, so the
  # earliest early and latest late arrivals are taken again without it.
  if {[info exists ::env(FIGURES)] && $::env(FIGURES) ne ""} {
    proc extremes {pins} {
      set early {}
      set late {}
      foreach pin $pins {
        lappend early [list [arrival $pin min] [get_full_name $pin]]
        lappend late [list [arrival $pin max] [get_full_name $pin]]
      }
      return [list earliest [lindex [lsort -real -index 0 $early] 0] latest [lindex [lsort -real -index 0 $late] end]]
    }
    set with_driver [extremes $flops]
    sta::set_drive_cell_cmd NULL NULL [get_ports $clock_name] NULL 0 0 NULL rise_fall all
    sta::worst_slack_cmd max
    set without_driver [extremes $flops]
    set stream [open $::env(FIGURES) w]
    puts $stream [list corner $corner sdc $sdc clock $clock_name flops [llength $flops] derates $factors \
      with_driver $with_driver without_driver $without_driver]
    close $stream
    puts [format "figures for the views in %s: without the port's driver, earliest %.1f ps, latest %.1f ps" \
      $::env(FIGURES) [lindex [dict get $without_driver earliest] 0] [lindex [dict get $without_driver latest] 0]]
  }

  set figure [format "insertion (latest arrival) %.1f ps (limit %s); skew (latest minus earliest arrival) %.1f ps (limit %s), earliest %.1f, mean %.1f; %d flops of both levels at %s, late arrivals, %s; %s" \
    $latest $insertion_limit $skew $skew_limit $earliest $mean $count $corner $derate_text $early_figure]
  if {$latest > $insertion_limit || $skew > $skew_limit} { check_fail $figure }
  check_pass $figure
}
