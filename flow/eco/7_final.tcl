source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/common.tcl
source $::env(FLOW_DIR)/eco/common.tcl

read_db $::env(INPUT)

# FILL
# As the top's final stage; the start's fillers come back where no new cell
# stands.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
set final $::env(BUILD_DIR)/$::env(DESIGN)
write_db $::env(OUTPUT)
write_def $final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $final.v

# PARASITICS
# The same extraction as the top's final stage.
read_corner_libraries {LVT SLVT}
set ::clock_tree_built 1
read_constraints
source $rc_script
set_top_layer_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef

# REPORTS
foreach corner {slow fast} { read_spef -corner $corner $final.spef }
report_summary 7_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/7_final_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/7_final_setup.rpt
