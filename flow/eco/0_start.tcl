source $::env(FLOW_DIR)/common/asap7.tcl

read_db $::env(INPUT)
read_timing_libraries SS {LVT SLVT}
read_liberty $::env(TILE_LIB)
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} \
  $::env(OUTPUT)
