source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/tile/config.tcl
source $::env(FLOW_DIR)/tile/common.tcl

# ONE THREAD
# As in the repair stage: the hold repair and legalization here run on one
# thread, which gives the unloaded 8-thread database byte for byte
# (runs/repeat_1.rst).
set_thread_count 1
read_db $::env(INPUT)
read_corner_libraries {LVT SLVT}
set ::clock_tree_built 1
read_constraints

source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_placement_padding -global -left $cell_padding -right $cell_padding

grade_step grt start

# GLOBAL ROUTE
# Capacity is held back for the detailed router. M2 and M3 take the pin
# access, and M3 most of the vertical wiring, which the tile's height makes
# three quarters of the total; M3 keeps 30% back, so long wires move to M5.
foreach {layer adjustment} {M2 0.20 M3 0.30 M4 0.10 M5 0.10 M6 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/11_grt_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# The last setup and hold misses are taken up here, with the wires that the
# router chose; the changed nets are routed again incrementally.
set hold_margin 6
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
global_route -end_incremental

# The nets that hold repair split are routed only now, and their new wires
# cost the setup paths through them about 40 ps, so setup is repaired once
# more on the final routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 10
join_fences
detailed_placement
global_route -end_incremental

# That round reroutes the clock nets whose sinks moved, and some leaf nets
# came back 40 ps slower at FF (hold -15.8 ps on 79 endpoints), so hold is
# repaired once more on the final routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/11_grt_congestion_final.rpt
set_placement_padding -global -left 0 -right 0
check_placement -verbose

grade_step grt end

connect_supplies

# REPORTS
estimate_parasitics -global_routing
report_summary 11_grt

write_db $::env(OUTPUT)
