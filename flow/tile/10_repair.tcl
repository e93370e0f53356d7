source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/tile/config.tcl
source $::env(FLOW_DIR)/tile/common.tcl

# ONE THREAD
# On 8 threads this stage's result follows how the threads are scheduled:
# with the machine loaded it mirrored 8,980 cells against 8,981 unloaded
# (a tile routed from the 8,980 outcome missed hold at FF, signoff_5). On
# one thread it writes the unloaded 8-thread database, loaded or not. The
# result still follows the size of the process's environment and of the
# checkout's path (runs/repeat_1.rst).
set_thread_count 1
read_db $::env(INPUT)
read_corner_libraries {LVT SLVT}

source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_placement_padding -global -left $cell_padding -right $cell_padding

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints

grade_step repair start

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
join_fences
detailed_placement

# Hold gets 6 ps over the 8 ps uncertainty, since flat timing at the top
# reads hold inside the tile 4 to 6 ps worse than alone.
set hold_margin 6
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

grade_step repair end

connect_supplies

# REPORTS
estimate_parasitics -placement
report_summary 10_repair

write_db $::env(OUTPUT)
