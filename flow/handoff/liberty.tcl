source $::env(FLOW_DIR)/common/asap7.tcl

# ONE CORNER
# Each view is written in a session of its own: with several corners loaded,
# the fast view would get the slow clock-to-output and hide hold at the level
# above.
set corner $::env(CORNER)
read_db $::env(INPUT)
read_timing_libraries $corner {LVT SLVT}
if {[info exists ::env(TILE_LIB)]} { read_liberty $::env(TILE_LIB) }

# CONSTRAINTS
# The scan enable stays free, so that the view keeps the shift arcs as well.
set ::scan_en_free 1
set ::clock_tree_built 1
set ::writing_views 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# write_timing_model counts a port's driving cell into every arc from that
# port, clock ports included, while the level above times its real driver on
# its own. The driver is therefore taken off every input, whatever the
# constraints set. OpenSTA has no command to unset a driving cell, but a null
# cell clears it.
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}

read_spef $::env(SPEF)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(OUTPUT)

# CLOCK INSERTION
report_clock_latency -digits 1

# CHECK ARCS WITH DERATES
# write_timing_model sets the derates aside and takes each pin with an ideal
# edge, so its setup and hold arcs miss the late and early derates on the
# level's own clock and data paths. Into a tile, hold then read up to 8.6 ps
# better than flat timing at SS (handoff_2). Each check arc is timed again
# here with the derates, over the transitions of both its pins, as a cell
# library's flop is. CRPR is off and the outputs are false paths, so that
# each port's worst path is the one with the largest margin.
set transitions {5 10 20 40 80 160 320}
set clock_port [get_ports clk]
set data_inputs [all_inputs -no_clocks]
set sta_crpr_enabled 0
set_false_path -to [all_outputs]

proc start_arrival {port rf min_max} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] end]
  return [[sta::vertex_worst_arrival_path_rf $vertex $rf $min_max] arrival]
}

# The data transition acts on the data path and the clock transition on the
# clock path, so each is swept with the other at the first index and the
# table is their sum; the full grid agrees within 0.001 ps at SS.
proc time_checks {} {
  global data_inputs
  set found {}
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -path_delay min_max -${rf}_from $port] {
        if {![$end is_check]} continue
        set min_max [$end min_max]
        set data [expr {[$end data_arrival_time] - [start_arrival $port $rf $min_max]}]
        set clock [$end target_clk_delay]
        set role [expr {$min_max eq "max" ? "setup_rising" : "hold_rising"}]
        set margin [expr {$role eq "setup_rising" ? $data - $clock : $clock - $data}]
        dict set found $name/$role/$rf [sta::time_sta_ui [expr {$margin + [$end margin]}]]
      }
    }
  }
  return $found
}

set first [lindex $transitions 0]
set_input_transition $first [concat $data_inputs $clock_port]
set base [time_checks]
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  set by_data($transition) [time_checks]
}
set_input_transition $first $data_inputs
foreach transition $transitions {
  set_input_transition $transition $clock_port
  set by_clock($transition) [time_checks]
}

set margins {}
dict for {key value} $base {
  foreach data_transition $transitions {
    foreach clock_transition $transitions {
      foreach sweep [list $by_data($data_transition) $by_clock($clock_transition)] {
        if {![dict exists $sweep $key]} { error "$key has no timed path at every transition" }
      }
      set margin [expr {[dict get $by_data($data_transition) $key] + [dict get $by_clock($clock_transition) $key] - $value}]
      dict lappend margins $key [format %.5f $margin]
    }
  }
}

# CLOCK-TO-OUTPUT ARCS FROM THE EARLY ANALYSIS
# A view has one delay for each output, which the level above derates early
# and late itself. write_timing_model takes the late analysis, whose pin
# capacitances are the top of their ranges, and hold out of a tile then read
# up to 11.6 ps better than flat timing at SS (handoff_2). The early analysis
# is taken instead, at an ideal clock edge as before, as flat timing takes it
# for hold; setup out of the tile is then optimistic by the spread, which the
# log states and the views check allows.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_input_transition 0 [concat $data_inputs $clock_port]
set_load 0 [all_outputs]
sta::worst_slack_cmd max
set shifts {}
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] end]
  foreach rf {rise fall} {
    set early [sta::vertex_worst_arrival_path_rf $vertex $rf min]
    set late  [sta::vertex_worst_arrival_path_rf $vertex $rf max]
    if {$early eq "NULL" || $late eq "NULL"} continue
    dict set shifts [get_full_name $port]/$rf [sta::time_sta_ui [expr {[$early arrival] - [$late arrival]}]]
  }
}

# REWRITTEN VIEW
# The check tables are indexed by the data pin's transition, then the clock
# pin's, as in the cell libraries.
set stream [open $::env(OUTPUT)]
set lines [split [read -nonewline $stream] "\n"]
close $stream

set axis [join $transitions ", "]
set size [llength $transitions]
set text {}
set template_written 0
set replaced 0
set shifted 0
set spread 0.0
foreach line $lines {
  if {!$template_written && [regexp {^  (lu_table_template|type|cell) ?\(} $line]} {
    lappend text "  lu_table_template(check_transitions) \{" "    variable_1 : constrained_pin_transition;" \
      "    variable_2 : related_pin_transition;" "    index_1(\"$axis\");" "    index_2(\"$axis\");" "  \}"
    set template_written 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set type "" }
  regexp {timing_type : (\w+);} $line -> type

  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent rf] && $type in {setup_rising hold_rising}} {
    if {![dict exists $margins $pin/$type/$rf]} { error "no timed $type arc for $pin, $rf" }
    set values [dict get $margins $pin/$type/$rf]
    dict unset margins $pin/$type/$rf
    set rows {}
    for {set first 0} {$first < [llength $values]} {incr first $size} {
      lappend rows [join [lrange $values $first [expr {$first + $size - 1}]] ", "]
    }
    lappend text "$indent${rf}_constraint(check_transitions) \{" "$indent  index_1(\"$axis\");" "$indent  index_2(\"$axis\");" \
      "$indent  values(\"[join $rows "\", \\\n$indent         \""]\");"
    set drop_values 1
    incr replaced
    continue
  }
  if {[info exists drop_values] && [regexp {^\s*values\(} $line]} {
    unset drop_values
    continue
  }

  if {[regexp {^\s*cell_(rise|fall)\(} $line -> rf] && $type eq "rising_edge"} {
    set shift [dict get $shifts $pin/$rf]
    set spread [expr {min($spread, $shift)}]
  } elseif {[info exists shift] && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
    set line "${indent}values(\"[join [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }] ,]\");"
    unset shift
    incr shifted
  }
  lappend text $line
}
if {[dict size $margins]} { error "timed arcs missing from the view: [lrange [dict keys $margins] 0 4]" }

set stream [open $::env(OUTPUT) w]
puts $stream [join $text "\n"]
close $stream
puts "check arcs timed with derates: $replaced; clock-to-output delays from the early analysis: $shifted, up to [format %.1f [expr {-$spread}]] ps below the late one"
