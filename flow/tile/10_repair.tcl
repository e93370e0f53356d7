source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/tile/config.tcl
source $::env(FLOW_DIR)/tile/common.tcl

# ONE THREAD
# On 8 threads this stage's result follows how the threads are scheduled,
# so that load can change the placement. On one thread it writes one
# database, loaded or not, equal to the unloaded 8-thread one
# (runs/repeat_1.rst).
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

# A TIE IN THE MIRRORING
# optimize_mirroring leaves one cell of release 1.1's tile at R0 or at MY
# according to where the tool's data lie in memory, which the process's
# environment and the checkout's path decide; every other cell and every
# earlier step come out the same in every run (runs/repeat_1.rst). Release
# 1.1 has it at MY, where its nets are also the shorter, so the stage sets
# it there. The 1.1 GHz grade has its own netlist and is left alone.
if {$::env(GRADE) eq ""} {
  set tie [[ord::get_db_block] findInst {g_column\[4\].u_slice._2503_}]
  if {$tie eq "NULL" || [[$tie getMaster] getName] ne "OA21x2_ASAP7_75t_L"} {
    error "the mirroring tie's cell g_column\[4\].u_slice._2503_ (OA21x2) is not in this netlist"
  }
  if {[$tie getOrient] ne "MY"} {
    lassign [$tie getLocation] x y
    $tie setOrient MY
    $tie setLocation $x $y
    puts "mirroring tie: g_column\[4\].u_slice._2503_ set to MY"
  }
}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

grade_step repair end

connect_supplies

# REPORTS
estimate_parasitics -placement
report_summary 10_repair

write_db $::env(OUTPUT)
