source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/eco/common.tcl

# SCRATCH SESSION
# Read from the DEF: the detailed router stopped in its write-back
# (dbITerm::setAccessPoint) when the session came from the database.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(TILE_LEF)
read_def $::env(DEF_IN)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set open [open_nets]
set held [routed_signal_nets]
puts "scratch: [llength $open] nets to route, [llength $held] wires held"

# ROUTE
# A short that stays is one with a held wire, which the router cannot
# move; the calling step reroutes that wire too and tries again.
hold_nets $held
global_route -congestion_report_file $::env(REPORT_DIR)/$::env(STAGE)_congestion.rpt -verbose
detailed_route -output_drc $::env(DRC) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
release_nets $held

write_def $::env(DEF_OUT)
