source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/config.tcl
source $::env(FLOW_DIR)/top/common.tcl

# PARASITICS
# The final stage's extraction, in a session of its own: extraction drops
# the router's patches from the wires it reads, so the database it ran on
# is never written.
read_db $::env(INPUT)
read_corner_libraries {LVT SLVT}
source $rc_script
set_top_layer_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT)
