source [file join [file dirname [info script]] common.tcl]

run_check SCAN_ENABLE {
  set limit [input LIMIT 5000]
  set lead_limit [input LEAD_LIMIT 1000]
  set hold_limit [input HOLD_LIMIT 500]
  foreach {name value} [list LIMIT $limit LEAD_LIMIT $lead_limit HOLD_LIMIT $hold_limit] {
    if {![string is double -strict $value]} { check_fail "$name $value is not a number of ps" }
  }
  set mode [input MODE func]
  if {$mode ni {func shift}} { check_fail "MODE $mode is neither func nor shift" }

  # ::scan_en_free leaves scan_en free and without an input delay in the
  # functional constraints. The shift constraints hold it at 1 in every case,
  # so they time no transition of it until that is lifted below.
  set ::scan_en_free 1
  source [file join [file dirname [info script]] flat_design.tcl]

  if {[llength $unannotated]} {
    check_fail "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
  }

  set port [get_ports -quiet scan_en]
  if {![llength $port]} { check_fail "no port scan_en in $top_module" }
  set port_pin [sta::get_port_pin $port]

  # SHIFT CLOCKS
  # The shift constraints hold scan_en at 1. Their case analysis is lifted
  # so that the change is timed with the shift mode's clocks, uncertainty,
  # derates and port driver.
  if {$mode eq "shift"} {
    set held [sta::pin_sim_logic_value $port_pin]
    if {$held ne "1"} { check_fail "MODE shift, but $sdc holds scan_en at $held, not 1" }
    unset_case_analysis $port
  }
  set held [sta::pin_sim_logic_value $port_pin]
  if {$held ne "X"} { check_fail "scan_en is held at $held by $sdc, so it has no transition to time" }

  # LAUNCH
  # A virtual clock with its edge at 0 launches scan_en, so the arrivals it
  # tags start at this port alone and leave out any input delay of the SDC.
  # The SDC's driving cell stays on the port and its delay is counted.
  set launch scan_en_launch
  create_clock -name $launch -period 100000
  set_input_delay 0 -clock $launch -add_delay $port
  sta::worst_slack_cmd max

  set sdc_file [file tempfile sdc_copy]
  close $sdc_file
  write_sdc -no_timestamp $sdc_copy
  set stream [open $sdc_copy]
  set sdc_text [read $stream]
  close $stream
  set derates [lmap line [lsearch -all -inline [split $sdc_text "\n"] set_timing_derate*] { lrange $line 1 end }]
  file delete $sdc_copy
  set derate_text [expr {[llength $derates] ? "derates [join $derates {; }]" : "no derate"}]

  # CLOCK UNCERTAINTY
  # By clock and check, from the constraints as written back.
  set uncertainty {}
  foreach line [lsearch -all -inline [split $sdc_text "\n"] set_clock_uncertainty*] {
    set words [lrange $line 1 end]
    set checks {setup hold}
    if {[lindex $words 0] in {-setup -hold}} {
      set checks [string range [lindex $words 0] 1 end]
      set words [lrange $words 1 end]
    }
    lassign $words value objects
    if {[llength $words] != 2 || ![string is double -strict $value]} { check_fail "unparsed uncertainty line of $sdc: $line" }
    if {[string match {\[get_clocks *\]} $objects]} { set objects [lindex [string range $objects 1 end-1] 1] }
    foreach name $objects {
      if {[sta::find_clock $name] eq "NULL"} { check_fail "uncertainty line of $sdc names no clock: $line" }
      foreach check $checks { dict set uncertainty $name $check $value }
    }
  }

  # ARRIVALS AND CHECKS AT ONE PIN
  # Arrivals tagged by the launch clock, in ps, by transition.
  proc launch_arrivals {vertex side} {
    global launch
    set found {}
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 3] ne $launch} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $transition] || ($side eq "max" ? $time > [dict get $found $transition] : $time < [dict get $found $transition])} {
          dict set found $transition $time
        }
      }
      $paths finish
    }
    return $found
  }

  # The clock pin and the largest setup and hold times by data transition,
  # over every conditional arc of the cell.
  proc check_arcs {vertex} {
    set found {}
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role ni {setup hold}} continue
      dict set found clock_pin [$edge from_pin]
      foreach arc [$edge timing_arcs] {
        set transition [$arc to_edge_name]
        set time [sta::time_sta_ui [tcl::mathfunc::max {*}[$edge arc_delays $arc]]]
        if {![dict exists $found $role $transition] || $time > [dict get $found $role $transition]} {
          dict set found $role $transition $time
        }
      }
    }
    $edges finish
    return $found
  }

  # Rising clock arrival from the edge at its port, with the clock's name.
  proc clock_arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] end] rise $side]
    if {$path eq "NULL"} { return {} }
    set clock [sta::find_clock [lindex [$path tag] 3]]
    if {$clock eq "NULL"} { return {} }
    return [list [sta::get_name $clock] [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]]]
  }

  # LOADS
  set tile_names {}
  foreach tile $tiles { dict set tile_names [get_full_name $tile] 1 }
  set kinds {flop SDFH* gate ICG*}
  set kind_text {flop "scan flops (SDFH*/SE)" gate "clock gates (ICG*/SE)"}

  set loads {}
  foreach {kind pattern} $kinds {
    set cells [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"]
    foreach pin [get_pins -quiet -of_objects $cells -filter "lib_pin_name == SE"] {
      set name [get_full_name $pin]
      set level [expr {[dict exists $tile_names [lindex [split $name /] 0]] ? "tiles" : "top"}]
      dict lappend loads $level,$kind $pin
    }
  }

  # MEASUREMENT
  # lead: time from the scan_en transition to the rising clock edge at the
  # clock port that a setup check at the pin needs, with the early clock
  # arrival at the cell. hold: time after that edge before scan_en may change.
  set late {}
  set early {}
  set lead {}
  set hold {}
  set tied {}
  set untimed {}
  set unchecked {}
  set counts {}
  set largest_setup -1e9
  set largest_hold -1e9
  set clock_setup {}
  foreach level {top tiles} {
    foreach {kind pattern} $kinds {
      set key $level,$kind
      dict set counts $key [expr {[dict exists $loads $key] ? [llength [dict get $loads $key]] : 0}]
      if {![dict get $counts $key]} continue
      foreach pin [dict get $loads $key] {
        set name [get_full_name $pin]
        set vertex [lindex [$pin vertices] end]
        set latest [launch_arrivals $vertex max]
        set earliest [launch_arrivals $vertex min]
        if {![dict size $latest] || ![dict size $earliest]} {
          set value [sta::pin_sim_logic_value $pin]
          if {$value in {0 1}} {
            dict lappend tied $key "$name=$value"
          } else {
            lappend untimed $name
          }
          continue
        }

        set arcs [check_arcs $vertex]
        set capture_early [expr {[dict exists $arcs clock_pin] ? [clock_arrival [dict get $arcs clock_pin] min] : {}}]
        set capture_late  [expr {[dict exists $arcs clock_pin] ? [clock_arrival [dict get $arcs clock_pin] max] : {}}]
        if {![llength $capture_early] || ![llength $capture_late] || ![dict exists $arcs setup] || ![dict exists $arcs hold]} {
          lappend unchecked $name
          continue
        }
        set clock [lindex $capture_early 0]
        set clock_late [lindex $capture_late 1]

        set late_entry {}
        dict for {transition time} $latest {
          if {![llength $late_entry] || $time > [lindex $late_entry 0]} { set late_entry [list $time $name $pin $transition] }
        }
        set early_entry {}
        dict for {transition time} $earliest {
          if {![llength $early_entry] || $time < [lindex $early_entry 0]} { set early_entry [list $time $name $pin $transition] }
        }
        set pin_setup -1e9
        dict for {transition time} $latest {
          set setup_time [expr {[dict exists $arcs setup $transition] ? [dict get $arcs setup $transition] : [tcl::mathfunc::max {*}[dict values [dict get $arcs setup]]]}]
          set pin_setup [expr {max($pin_setup, $setup_time)}]
        }
        set largest_setup [expr {max($largest_setup, $pin_setup)}]
        if {![dict exists $clock_setup $clock] || $pin_setup > [dict get $clock_setup $clock]} { dict set clock_setup $clock $pin_setup }
        set after -1e9
        dict for {transition time} $earliest {
          set hold_time [expr {[dict exists $arcs hold $transition] ? [dict get $arcs hold $transition] : [tcl::mathfunc::max {*}[dict values [dict get $arcs hold]]]}]
          set after [expr {max($after, $clock_late + $hold_time - $time)}]
          set largest_hold [expr {max($largest_hold, $hold_time)}]
        }
        dict lappend late $key $late_entry
        dict lappend early $key $early_entry
        dict lappend lead $clock [lrange $late_entry 0 1]
        dict lappend hold $clock [list $after $name]
      }
    }
  }

  # PINS FOUND
  proc extreme {entries side} {
    set sorted [lsort -real -index 0 $entries]
    return [expr {$side eq "max" ? [lindex $sorted end] : [lindex $sorted 0]}]
  }
  proc all_entries {table} { return [concat {*}[dict values $table]] }

  puts "reference: scan_en launched at 0 ps at the input of the SDC's driving cell on port scan_en, input delay not counted; mode $mode, corner $corner, $derate_text"
  set count_text {}
  foreach level {top tiles} {
    foreach {kind pattern} $kinds {
      set key $level,$kind
      set count [dict get $counts $key]
      set tied_count [expr {[dict exists $tied $key] ? [llength [dict get $tied $key]] : 0}]
      lappend count_text "[string trimright $level s] [lindex [dict get $kind_text $kind] 1] $count"
      set line [format "%-5s %-24s %6d pins, %d tied" $level [dict get $kind_text $kind] $count $tied_count]
      if {[dict exists $late $key]} {
        lassign [extreme [dict get $late $key] max] late_time late_pin
        lassign [extreme [dict get $early $key] min] early_time early_pin
        append line [format "; latest %.1f ps at %s, earliest %.1f ps at %s" $late_time $late_pin $early_time $early_pin]
      }
      puts $line
    }
  }
  set count_text [join $count_text {, }]
  dict for {key names} $tied { puts "tied ($key): [join $names {, }]" }

  foreach {key count} $counts {
    if {!$count} { check_fail "no [dict get $kind_text [lindex [split $key ,] 1]] found in the [lindex [split $key ,] 0] ($count_text)" }
  }
  set pin_total [tcl::mathop::+ {*}[dict values $counts]]
  if {[llength $untimed]} { check_fail "[llength $untimed] of $pin_total scan-enable pins have no arrival from scan_en and are not tied, first [lindex $untimed 0]" }
  if {[llength $unchecked]} { check_fail "[llength $unchecked] scan-enable pins without a clock arrival or a setup and hold check, first [lindex $unchecked 0]" }
  if {![llength [all_entries $late]]} { check_fail "scan_en reaches none of the $pin_total scan-enable pins" }

  # FARTHEST PINS
  set side [expr {$corner eq "FF" ? "min" : "max"}]
  set ranked [lsort -real -index 0 [all_entries [expr {$side eq "max" ? $late : $early}]]]
  if {$side eq "max"} { set ranked [lreverse $ranked] }
  puts "[expr {$side eq "max" ? "latest" : "earliest"}] ten:"
  foreach entry [lrange $ranked 0 9] { puts [format "  %8.1f ps  %s" {*}[lrange $entry 0 1]] }

  # TESTER WINDOW
  # lead: latest arrival, largest setup time and setup uncertainty of the
  # clock's pins, with no credit for the clock's insertion. hold: the latest
  # clock arrival at a pin and its hold time, less the earliest scan_en
  # arrival there, with the hold uncertainty.
  set window_text {}
  set window_misses {}
  dict for {clock entries} $lead {
    foreach check {setup hold} {
      if {![dict exists $uncertainty $clock $check]} { check_fail "no $check uncertainty on clock $clock in $sdc" }
    }
    lassign [extreme $entries max] latest_time latest_name
    set lead_needed [expr {$latest_time + [dict get $clock_setup $clock] + [dict get $uncertainty $clock setup]}]
    lassign [extreme [dict get $hold $clock] max] after after_pin
    set hold_needed [expr {$after + [dict get $uncertainty $clock hold]}]
    puts [format "%s: %d pins; lead %.1f ps = latest arrival %.1f ps (%s) + largest setup time %.1f ps + uncertainty %.1f ps; hold %.1f ps = %.1f ps (%s) + uncertainty %.1f ps" \
      $clock [llength $entries] $lead_needed $latest_time $latest_name [dict get $clock_setup $clock] [dict get $uncertainty $clock setup] \
      $hold_needed $after $after_pin [dict get $uncertainty $clock hold]]
    lappend window_text [format "%s lead %.1f ps (limit %s), hold %.1f ps (limit %s)" $clock $lead_needed $lead_limit $hold_needed $hold_limit]
    if {$lead_needed > $lead_limit} { lappend window_misses [format "%s lead %.1f ps over %s ps" $clock $lead_needed $lead_limit] }
    if {$hold_needed > $hold_limit} { lappend window_misses [format "%s hold %.1f ps over %s ps" $clock $hold_needed $hold_limit] }
  }
  foreach clock {clk hclk} {
    if {![dict exists $lead $clock]} { check_fail "no scan-enable pin is clocked by $clock" }
  }
  puts [format "largest setup time %.1f ps, largest hold time %.1f ps" $largest_setup $largest_hold]

  # The path's required time is against the virtual clock and means nothing here.
  lassign [extreme [all_entries $late] max] latest latest_pin latest_object latest_transition
  lassign [extreme [all_entries $early] min] earliest earliest_pin earliest_object earliest_transition
  lassign [expr {$side eq "max" ? [list $latest_object $latest_transition] : [list $earliest_object $earliest_transition]}] shown transition
  sta::redirect_string_begin
  report_checks -path_delay $side -from [get_clocks $launch] -${transition}_to $shown -format full -fields {slew cap fanout} -digits 1
  set path_text [sta::redirect_string_end]
  set path_end [string first "data arrival time" $path_text]
  if {$path_end < 0} { check_fail "no path from scan_en to [get_full_name $shown] in the report" }
  puts [string range $path_text 0 [expr {$path_end + [string length "data arrival time"] - 1}]]

  # VERDICT
  set late_text [format "latest arrival %.1f ps at %s (limit %s ps)" $latest $latest_pin $limit]
  set early_text [format "earliest arrival %.1f ps at %s" $earliest $earliest_pin]
  set arrival_text [expr {$side eq "max" ? "$late_text; $early_text" : "$early_text; $late_text"}]
  set figure "mode $mode, corner $corner, $pin_total scan-enable pins ($count_text, [llength [all_entries $tied]] tied): [join $window_text {; }]; $arrival_text; from scan_en at the input of its driving cell, input delay not counted, $derate_text"
  if {[llength $window_misses]} { check_fail "[join $window_misses {; }]: $figure" }
  if {$latest > $limit} { check_fail $figure }
  check_pass $figure
}
