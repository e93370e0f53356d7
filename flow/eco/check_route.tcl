source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/config.tcl

# ROUTING CHECK
# The router takes held wires as special wiring and skips some of its
# rules against them (end-of-line keep-out, cells' own M2 shapes), so the
# spliced design is checked again with every net plain, over the region of
# the change.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(TILE_LEF)
read_def $::env(DEF_IN)

set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
  set die  [$block getDieArea]
  set step [ord::microns_to_dbu 2.0]
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}
drt::check_drc -box $::env(BOX) -output_file $::env(DRC) -marker_name eco_route
