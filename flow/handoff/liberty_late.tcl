source $::env(FLOW_DIR)/common/asap7.tcl

# LATE VIEW, ONE CORNER
# The level's view (liberty.tcl) has one clock-to-output delay for each
# output, taken from the early analysis so that hold at the level above
# reads within 3 ps of flat timing; setup out of the level then reads
# optimistic by the spread between the early and the late analysis. This
# view is its twin for setup: the same text, with every clock-to-output
# table as write_timing_model gives it from the late analysis. A tool that
# reads the pair with read_liberty -min (the view) and -max (this one) times
# hold on the first and setup on the second. The check arcs and everything
# else are the view's, line for line.
#
# Each view is written in a session of its own: with several corners
# loaded, the tables would take another corner's delays.
set design $::env(DESIGN)
set corner $::env(CORNER)
set early_view $::env(EARLY)
read_db $::env(INPUT)
read_timing_libraries $corner {LVT SLVT}

# CONSTRAINTS AND PARASITICS
# As liberty.tcl reads them: the scan enable free, no driving cell on any
# input (write_timing_model would count it into every arc from the port).
set ::scan_en_free 1
set ::clock_tree_built 1
set ::writing_views 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
read_spef $::env(SPEF)

set model $::env(OUTPUT).model
write_timing_model -library_name ${design}_${corner}_late -cell_name $design $model

# CLOCK-TO-OUTPUT TABLES
# The values line of each cell_rise and cell_fall table under a rising_edge
# arc, by output pin. Both files have one line a table.
proc clock_to_output_lines {lines} {
  set found {}
  set pin ""
  set type ""
  set table ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set type "" }
    regexp {timing_type : (\w+);} $line -> type
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> rf] && $type eq "rising_edge"} {
      set table $pin/$rf
    } elseif {$table ne "" && [regexp {^\s*index_1\(} $line]} {
      dict set found $table index $line
    } elseif {$table ne "" && [regexp {^\s*values\("[^"]+"\);$} $line]} {
      if {[dict exists $found $table values]} { error "two $table tables" }
      dict set found $table values $line
      dict set found $table line $index
      set table ""
    } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
      error "the $table table has no one-line values"
    }
    incr index
  }
  return $found
}

proc read_lines {path} {
  set stream [open $path]
  set lines [split [read -nonewline $stream] "\n"]
  close $stream
  return $lines
}

set late_tables  [clock_to_output_lines [read_lines $model]]
set early_lines  [read_lines $early_view]
set early_tables [clock_to_output_lines $early_lines]
if {![dict size $late_tables]} { error "$model has no clock-to-output tables" }
if {[lsort [dict keys $late_tables]] ne [lsort [dict keys $early_tables]]} {
  error "the clock-to-output arcs of $model and $early_view differ"
}

# LATE TEXT
# The view's lines, with the library named for the late analysis and each
# clock-to-output table's values replaced. The load index must agree.
set text $early_lines
set header [lindex $text 0]
if {![regsub {^library \(([^)]+)\)} $header "library (${design}_${corner}_late)" header]} {
  error "$early_view does not start with its library"
}
lset text 0 $header
set largest 0.0
dict for {table late} $late_tables {
  set early [dict get $early_tables $table]
  if {[string trim [dict get $early index]] ne [string trim [dict get $late index]]} {
    error "$table: load index differs between $early_view and $model"
  }
  regexp {values\("([^"]+)"\)} [dict get $early values] -> early_values
  regexp {values\("([^"]+)"\)} [dict get $late values] -> late_values
  foreach e [split $early_values ,] l [split $late_values ,] {
    set largest [expr {max($largest, $l - $e)}]
  }
  regexp {^(\s*)} [dict get $early values] -> indent
  lset text [dict get $early line] "${indent}[string trim [dict get $late values]]"
}

set stream [open $::env(OUTPUT) w]
puts $stream [join $text "\n"]
close $stream
file delete $model
puts "late view: [dict size $late_tables] clock-to-output tables from the late analysis, up to [format %.1f $largest] ps above the view's"
