set checks_dir [file join [file dirname [info script]] .. .. scripts checks]
source [file join $checks_dir common.tcl]
set ::check_name LIBERTY_VIEW

# FLAT DESIGN
# Both levels' netlists, each tile's nets from its own SPEF. With the tiles
# as cells of their views, write_timing_model leaves the tiles' own
# insertion out of the latest clock tree path (handoff_2).
set ::scan_en_free 1
set ::writing_views 1
source [file join $checks_dir flat_design.tcl]
if {[llength $unannotated]} { check_fail "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]" }

# write_timing_model counts a port's driving cell into every arc from that
# port, so the constraints' drivers are taken off, as for the tile's view.
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(OUTPUT)

# CLOCK INSERTION
report_clock_latency -digits 1
