source $::env(FLOW_DIR)/common/asap7.tcl

# ONE CORNER
# Each view is written in a session of its own: with both corners loaded,
# the fast view would get the slow clock-to-output and hide hold at the top.
set corner $::env(CORNER)
read_db $::env(INPUT)
read_timing_libraries $corner {LVT SLVT}

# The scan enable stays free, so that the view keeps the shift arcs too.
set ::scan_en_free 1
set ::clock_tree_built 1
set ::writing_views 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The final stage's SPEF, read back. With the extraction left in the session
# the view's clock came out 70 ps early (tile_route_3).
read_spef $::env(SPEF)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(OUTPUT)

# CLOCK INSERTION
# Pin-to-flop latency, which the top's tree subtracts at each tile's pin.
report_clock_latency -clocks clk -digits 1
