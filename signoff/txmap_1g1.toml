# 1.1 GHz grade: release 1.1's design (revision 1) built anew with the core
# clock at 909 ps in func.
include = "signoff/txmap_1g1.limits.toml"
design = "designs/txmap_1g1.json"

[files]
synth = "build/1g1/top/2_synth.v"
odb = "build/1g1/top/15_eco.odb"
gds = "build/1g1/top/txmap.gds"

[[macro]]
name = "txmap_tile"
lef = "build/1g1/top/txmap_tile.lef"
gds = "build/1g1/tile/txmap_tile.gds"
lib = { slow = "build/1g1/top/txmap_tile_SS.lib", typical = "build/1g1/top/txmap_tile_TT.lib", fast = "build/1g1/top/txmap_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/txmap.sdc"]
vars = { CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/txmap_shift.sdc"]
vars = { CLK_PERIOD = "909" }

# PORT BUDGETS BEYOND THE LOCKED ONES
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "lbl_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["wlink_*", "elink_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, "g_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis; chains, lockup latches and port buffers are added after placement"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "AHB-Lite burst, protection and lock carry nothing this slave needs"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike"

[[allow]]
what = "unread_input"
names = ["hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register field or table entry reaches above write data bit 9"

[[allow]]
what = "constant_output"
names = ["hrdata[9]", "hrdata[10]", "hrdata[11]", "hrdata[13]", "hrdata[14]", "hrdata[15]"]
reason = "inside INFO's tile count field, bits 9 to 11 and 13 to 15 are 0 for sixteen tiles, and no other register has a field there"

[[allow]]
what = "constant_output"
names = ["hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[22]", "hrdata[23]"]
reason = "inside INFO's revision field, bits 17 to 23 are 0 for revision 1, and no other register has a field there"

[[allow]]
what = "constant_output"
names = ["hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "read data bits 24 to 31 lie above every register's fields"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the tiles of a scan chain, open while clk is low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_load.req$_SDFF_PN0_"]
reason = "table write and mute request, bus side to core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_load.ack$_SDFF_PN0_"]
reason = "acknowledge, core side back to the bus side"

[[crossing]]
scheme = "synchroniser"
from = ["u_load.cfg_mute$_SDFFE_PN1P_", "u_load.cfg_west_wrap$_SDFFE_PN0P_", "u_load.cfg_east_wrap$_SDFFE_PN0P_", "u_outreg.row_muted$_DFF_P_"]
reason = "core-side control and status bits read back over the bus"

[[crossing]]
scheme = "synchroniser"
from = ["u_load.label_gap$_SDFF_PN0_"]
reason = "label gap flag, core side, read back over the bus as STATUS[2]"

[[crossing]]
scheme = "qualified"
from = ["u_load.held_*"]
reason = "table write fields held by the bus side while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_load.verdict$_DFFE_PP_"]
reason = "write verdict held by the core side while the synchronised acknowledge is high"

# Each reset is a synchronous input of its own clock. The constraints bound
# its path into the other clock's synchronizer with a maximum delay, so the
# crossing check takes it as asynchronous: the synchronizers are listed, and
# its own-domain reset fan-out is taken on this reason.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
to = ["u_regs.u_sync_core_reset.first_stage", "u_load.u_sync_bus_reset.first_stage"]
reason = "each reset reaches the other domain only through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
reason = "synchronous reset of its own domain, timed there with an input delay"

# POWER
# Flip-chip bumps on a 50 um pitch for each rail, VDD and VSS in a
# checkerboard. The sources lists are generated from the grid stage's
# database, one line a bump, with the M8 and M9 crossings of its net under
# its pad as feed points:
#   INPUT=build/1g1/top/6_pdn.odb openroad -no_init -no_splash -exit scripts/bumps.tcl
[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 10.432, 5.540], ["M9", 10.432, 10.540], ["M9", 10.432, 15.540], ["M9", 15.432, 5.540], ["M9", 15.432, 10.540], ["M9", 15.432, 15.540], ["M9", 20.432, 5.540], ["M9", 20.432, 10.540], ["M9", 20.432, 15.540],  # bump at 17.548, 9.645
  ["M9", 60.432, 5.540], ["M9", 60.432, 10.540], ["M9", 60.432, 15.540], ["M9", 65.432, 5.540], ["M9", 65.432, 10.540], ["M9", 65.432, 15.540], ["M9", 70.432, 5.540], ["M9", 70.432, 10.540], ["M9", 70.432, 15.540],  # bump at 67.548, 9.645
  ["M9", 110.432, 5.540], ["M9", 110.432, 10.540], ["M9", 110.432, 15.540], ["M9", 115.432, 5.540], ["M9", 115.432, 10.540], ["M9", 115.432, 15.540], ["M9", 120.432, 5.540], ["M9", 120.432, 10.540], ["M9", 120.432, 15.540],  # bump at 117.548, 9.645
  ["M9", 160.432, 5.540], ["M9", 160.432, 10.540], ["M9", 160.432, 15.540], ["M9", 165.432, 5.540], ["M9", 165.432, 10.540], ["M9", 165.432, 15.540], ["M9", 170.432, 5.540], ["M9", 170.432, 10.540], ["M9", 170.432, 15.540],  # bump at 167.548, 9.645
  ["M9", 210.432, 5.540], ["M9", 210.432, 10.540], ["M9", 210.432, 15.540], ["M9", 215.432, 5.540], ["M9", 215.432, 10.540], ["M9", 215.432, 15.540], ["M9", 220.432, 5.540], ["M9", 220.432, 10.540], ["M9", 220.432, 15.540],  # bump at 217.548, 9.645
  ["M9", 260.432, 5.540], ["M9", 260.432, 10.540], ["M9", 260.432, 15.540], ["M9", 265.432, 5.540], ["M9", 265.432, 10.540], ["M9", 265.432, 15.540], ["M9", 270.432, 5.540], ["M9", 270.432, 10.540], ["M9", 270.432, 15.540],  # bump at 267.548, 9.645
  ["M9", 310.432, 5.540], ["M9", 310.432, 10.540], ["M9", 310.432, 15.540], ["M9", 315.432, 5.540], ["M9", 315.432, 10.540], ["M9", 315.432, 15.540], ["M9", 320.432, 5.540], ["M9", 320.432, 10.540], ["M9", 320.432, 15.540],  # bump at 317.548, 9.645
  ["M9", 360.432, 5.540], ["M9", 360.432, 10.540], ["M9", 360.432, 15.540], ["M9", 365.432, 5.540], ["M9", 365.432, 10.540], ["M9", 365.432, 15.540], ["M9", 370.432, 5.540], ["M9", 370.432, 10.540], ["M9", 370.432, 15.540],  # bump at 367.548, 9.645
  ["M9", 410.432, 5.540], ["M9", 410.432, 10.540], ["M9", 410.432, 15.540], ["M9", 415.432, 5.540], ["M9", 415.432, 10.540], ["M9", 415.432, 15.540], ["M9", 420.432, 5.540], ["M9", 420.432, 10.540], ["M9", 420.432, 15.540],  # bump at 417.548, 9.645
  ["M9", 460.432, 5.540], ["M9", 460.432, 10.540], ["M9", 460.432, 15.540], ["M9", 465.432, 5.540], ["M9", 465.432, 10.540], ["M9", 465.432, 15.540], ["M9", 470.432, 5.540], ["M9", 470.432, 10.540], ["M9", 470.432, 15.540],  # bump at 467.548, 9.645
  ["M9", 510.432, 5.540], ["M9", 510.432, 10.540], ["M9", 510.432, 15.540], ["M9", 515.432, 5.540], ["M9", 515.432, 10.540], ["M9", 515.432, 15.540], ["M9", 520.432, 5.540], ["M9", 520.432, 10.540], ["M9", 520.432, 15.540],  # bump at 517.548, 9.645
  ["M9", 560.432, 5.540], ["M9", 560.432, 10.540], ["M9", 560.432, 15.540], ["M9", 565.432, 5.540], ["M9", 565.432, 10.540], ["M9", 565.432, 15.540], ["M9", 570.432, 5.540], ["M9", 570.432, 10.540], ["M9", 570.432, 15.540],  # bump at 567.548, 9.645
  ["M9", 610.432, 5.540], ["M9", 610.432, 10.540], ["M9", 610.432, 15.540], ["M9", 615.432, 5.540], ["M9", 615.432, 10.540], ["M9", 615.432, 15.540], ["M9", 620.432, 5.540], ["M9", 620.432, 10.540], ["M9", 620.432, 15.540],  # bump at 617.548, 9.645
  ["M9", 10.432, 55.540], ["M9", 10.432, 60.540], ["M9", 10.432, 65.540], ["M9", 15.432, 55.540], ["M9", 15.432, 60.540], ["M9", 15.432, 65.540], ["M9", 20.432, 55.540], ["M9", 20.432, 60.540], ["M9", 20.432, 65.540],  # bump at 17.548, 59.645
  ["M9", 60.432, 55.540], ["M9", 60.432, 60.540], ["M9", 60.432, 65.540], ["M9", 65.432, 55.540], ["M9", 65.432, 60.540], ["M9", 65.432, 65.540], ["M9", 70.432, 55.540], ["M9", 70.432, 60.540], ["M9", 70.432, 65.540],  # bump at 67.548, 59.645
  ["M9", 110.432, 55.540], ["M9", 110.432, 60.540], ["M9", 110.432, 65.540], ["M9", 115.432, 55.540], ["M9", 115.432, 60.540], ["M9", 115.432, 65.540], ["M9", 120.432, 55.540], ["M9", 120.432, 60.540], ["M9", 120.432, 65.540],  # bump at 117.548, 59.645
  ["M9", 160.432, 55.540], ["M9", 160.432, 60.540], ["M9", 160.432, 65.540], ["M9", 165.432, 55.540], ["M9", 165.432, 60.540], ["M9", 165.432, 65.540], ["M9", 170.432, 55.540], ["M9", 170.432, 60.540], ["M9", 170.432, 65.540],  # bump at 167.548, 59.645
  ["M9", 210.432, 55.540], ["M9", 210.432, 60.540], ["M9", 210.432, 65.540], ["M9", 215.432, 55.540], ["M9", 215.432, 60.540], ["M9", 215.432, 65.540], ["M9", 220.432, 55.540], ["M9", 220.432, 60.540], ["M9", 220.432, 65.540],  # bump at 217.548, 59.645
  ["M9", 260.432, 55.540], ["M9", 260.432, 60.540], ["M9", 260.432, 65.540], ["M9", 265.432, 55.540], ["M9", 265.432, 60.540], ["M9", 265.432, 65.540], ["M9", 270.432, 55.540], ["M9", 270.432, 60.540], ["M9", 270.432, 65.540],  # bump at 267.548, 59.645
  ["M9", 310.432, 55.540], ["M9", 310.432, 60.540], ["M9", 310.432, 65.540], ["M9", 315.432, 55.540], ["M9", 315.432, 60.540], ["M9", 315.432, 65.540], ["M9", 320.432, 55.540], ["M9", 320.432, 60.540], ["M9", 320.432, 65.540],  # bump at 317.548, 59.645
  ["M9", 360.432, 55.540], ["M9", 360.432, 60.540], ["M9", 360.432, 65.540], ["M9", 365.432, 55.540], ["M9", 365.432, 60.540], ["M9", 365.432, 65.540], ["M9", 370.432, 55.540], ["M9", 370.432, 60.540], ["M9", 370.432, 65.540],  # bump at 367.548, 59.645
  ["M9", 410.432, 55.540], ["M9", 410.432, 60.540], ["M9", 410.432, 65.540], ["M9", 415.432, 55.540], ["M9", 415.432, 60.540], ["M9", 415.432, 65.540], ["M9", 420.432, 55.540], ["M9", 420.432, 60.540], ["M9", 420.432, 65.540],  # bump at 417.548, 59.645
  ["M9", 460.432, 55.540], ["M9", 460.432, 60.540], ["M9", 460.432, 65.540], ["M9", 465.432, 55.540], ["M9", 465.432, 60.540], ["M9", 465.432, 65.540], ["M9", 470.432, 55.540], ["M9", 470.432, 60.540], ["M9", 470.432, 65.540],  # bump at 467.548, 59.645
  ["M9", 510.432, 55.540], ["M9", 510.432, 60.540], ["M9", 510.432, 65.540], ["M9", 515.432, 55.540], ["M9", 515.432, 60.540], ["M9", 515.432, 65.540], ["M9", 520.432, 55.540], ["M9", 520.432, 60.540], ["M9", 520.432, 65.540],  # bump at 517.548, 59.645
  ["M9", 560.432, 55.540], ["M9", 560.432, 60.540], ["M9", 560.432, 65.540], ["M9", 565.432, 55.540], ["M9", 565.432, 60.540], ["M9", 565.432, 65.540], ["M9", 570.432, 55.540], ["M9", 570.432, 60.540], ["M9", 570.432, 65.540],  # bump at 567.548, 59.645
  ["M9", 610.432, 55.540], ["M9", 610.432, 60.540], ["M9", 610.432, 65.540], ["M9", 615.432, 55.540], ["M9", 615.432, 60.540], ["M9", 615.432, 65.540], ["M9", 620.432, 55.540], ["M9", 620.432, 60.540], ["M9", 620.432, 65.540],  # bump at 617.548, 59.645
  ["M9", 10.432, 105.540], ["M9", 10.432, 110.540], ["M9", 10.432, 115.540], ["M9", 15.432, 105.540], ["M9", 15.432, 110.540], ["M9", 15.432, 115.540], ["M9", 20.432, 105.540], ["M9", 20.432, 110.540], ["M9", 20.432, 115.540],  # bump at 17.548, 109.645
  ["M9", 60.432, 105.540], ["M9", 60.432, 110.540], ["M9", 60.432, 115.540], ["M9", 65.432, 105.540], ["M9", 65.432, 110.540], ["M9", 65.432, 115.540], ["M9", 70.432, 105.540], ["M9", 70.432, 110.540], ["M9", 70.432, 115.540],  # bump at 67.548, 109.645
  ["M9", 110.432, 105.540], ["M9", 110.432, 110.540], ["M9", 110.432, 115.540], ["M9", 115.432, 105.540], ["M9", 115.432, 110.540], ["M9", 115.432, 115.540], ["M9", 120.432, 105.540], ["M9", 120.432, 110.540], ["M9", 120.432, 115.540],  # bump at 117.548, 109.645
  ["M9", 160.432, 105.540], ["M9", 160.432, 110.540], ["M9", 160.432, 115.540], ["M9", 165.432, 105.540], ["M9", 165.432, 110.540], ["M9", 165.432, 115.540], ["M9", 170.432, 105.540], ["M9", 170.432, 110.540], ["M9", 170.432, 115.540],  # bump at 167.548, 109.645
  ["M9", 210.432, 105.540], ["M9", 210.432, 110.540], ["M9", 210.432, 115.540], ["M9", 215.432, 105.540], ["M9", 215.432, 110.540], ["M9", 215.432, 115.540], ["M9", 220.432, 105.540], ["M9", 220.432, 110.540], ["M9", 220.432, 115.540],  # bump at 217.548, 109.645
  ["M9", 260.432, 105.540], ["M9", 260.432, 110.540], ["M9", 260.432, 115.540], ["M9", 265.432, 105.540], ["M9", 265.432, 110.540], ["M9", 265.432, 115.540], ["M9", 270.432, 105.540], ["M9", 270.432, 110.540], ["M9", 270.432, 115.540],  # bump at 267.548, 109.645
  ["M9", 310.432, 105.540], ["M9", 310.432, 110.540], ["M9", 310.432, 115.540], ["M9", 315.432, 105.540], ["M9", 315.432, 110.540], ["M9", 315.432, 115.540], ["M9", 320.432, 105.540], ["M9", 320.432, 110.540], ["M9", 320.432, 115.540],  # bump at 317.548, 109.645
  ["M9", 360.432, 105.540], ["M9", 360.432, 110.540], ["M9", 360.432, 115.540], ["M9", 365.432, 105.540], ["M9", 365.432, 110.540], ["M9", 365.432, 115.540], ["M9", 370.432, 105.540], ["M9", 370.432, 110.540], ["M9", 370.432, 115.540],  # bump at 367.548, 109.645
  ["M9", 410.432, 105.540], ["M9", 410.432, 110.540], ["M9", 410.432, 115.540], ["M9", 415.432, 105.540], ["M9", 415.432, 110.540], ["M9", 415.432, 115.540], ["M9", 420.432, 105.540], ["M9", 420.432, 110.540], ["M9", 420.432, 115.540],  # bump at 417.548, 109.645
  ["M9", 460.432, 105.540], ["M9", 460.432, 110.540], ["M9", 460.432, 115.540], ["M9", 465.432, 105.540], ["M9", 465.432, 110.540], ["M9", 465.432, 115.540], ["M9", 470.432, 105.540], ["M9", 470.432, 110.540], ["M9", 470.432, 115.540],  # bump at 467.548, 109.645
  ["M9", 510.432, 105.540], ["M9", 510.432, 110.540], ["M9", 510.432, 115.540], ["M9", 515.432, 105.540], ["M9", 515.432, 110.540], ["M9", 515.432, 115.540], ["M9", 520.432, 105.540], ["M9", 520.432, 110.540], ["M9", 520.432, 115.540],  # bump at 517.548, 109.645
  ["M9", 560.432, 105.540], ["M9", 560.432, 110.540], ["M9", 560.432, 115.540], ["M9", 565.432, 105.540], ["M9", 565.432, 110.540], ["M9", 565.432, 115.540], ["M9", 570.432, 105.540], ["M9", 570.432, 110.540], ["M9", 570.432, 115.540],  # bump at 567.548, 109.645
  ["M9", 610.432, 105.540], ["M9", 610.432, 110.540], ["M9", 610.432, 115.540], ["M9", 615.432, 105.540], ["M9", 615.432, 110.540], ["M9", 615.432, 115.540], ["M9", 620.432, 105.540], ["M9", 620.432, 110.540], ["M9", 620.432, 115.540],  # bump at 617.548, 109.645
  ["M9", 10.432, 155.540], ["M9", 10.432, 160.540], ["M9", 10.432, 165.540], ["M9", 15.432, 155.540], ["M9", 15.432, 160.540], ["M9", 15.432, 165.540], ["M9", 20.432, 155.540], ["M9", 20.432, 160.540], ["M9", 20.432, 165.540],  # bump at 17.548, 159.645
  ["M9", 60.432, 155.540], ["M9", 60.432, 160.540], ["M9", 60.432, 165.540], ["M9", 65.432, 155.540], ["M9", 65.432, 160.540], ["M9", 65.432, 165.540], ["M9", 70.432, 155.540], ["M9", 70.432, 160.540], ["M9", 70.432, 165.540],  # bump at 67.548, 159.645
  ["M9", 110.432, 155.540], ["M9", 110.432, 160.540], ["M9", 110.432, 165.540], ["M9", 115.432, 155.540], ["M9", 115.432, 160.540], ["M9", 115.432, 165.540], ["M9", 120.432, 155.540], ["M9", 120.432, 160.540], ["M9", 120.432, 165.540],  # bump at 117.548, 159.645
  ["M9", 160.432, 155.540], ["M9", 160.432, 160.540], ["M9", 160.432, 165.540], ["M9", 165.432, 155.540], ["M9", 165.432, 160.540], ["M9", 165.432, 165.540], ["M9", 170.432, 155.540], ["M9", 170.432, 160.540], ["M9", 170.432, 165.540],  # bump at 167.548, 159.645
  ["M9", 210.432, 155.540], ["M9", 210.432, 160.540], ["M9", 210.432, 165.540], ["M9", 215.432, 155.540], ["M9", 215.432, 160.540], ["M9", 215.432, 165.540], ["M9", 220.432, 155.540], ["M9", 220.432, 160.540], ["M9", 220.432, 165.540],  # bump at 217.548, 159.645
  ["M9", 260.432, 155.540], ["M9", 260.432, 160.540], ["M9", 260.432, 165.540], ["M9", 265.432, 155.540], ["M9", 265.432, 160.540], ["M9", 265.432, 165.540], ["M9", 270.432, 155.540], ["M9", 270.432, 160.540], ["M9", 270.432, 165.540],  # bump at 267.548, 159.645
  ["M9", 310.432, 155.540], ["M9", 310.432, 160.540], ["M9", 310.432, 165.540], ["M9", 315.432, 155.540], ["M9", 315.432, 160.540], ["M9", 315.432, 165.540], ["M9", 320.432, 155.540], ["M9", 320.432, 160.540], ["M9", 320.432, 165.540],  # bump at 317.548, 159.645
  ["M9", 360.432, 155.540], ["M9", 360.432, 160.540], ["M9", 360.432, 165.540], ["M9", 365.432, 155.540], ["M9", 365.432, 160.540], ["M9", 365.432, 165.540], ["M9", 370.432, 155.540], ["M9", 370.432, 160.540], ["M9", 370.432, 165.540],  # bump at 367.548, 159.645
  ["M9", 410.432, 155.540], ["M9", 410.432, 160.540], ["M9", 410.432, 165.540], ["M9", 415.432, 155.540], ["M9", 415.432, 160.540], ["M9", 415.432, 165.540], ["M9", 420.432, 155.540], ["M9", 420.432, 160.540], ["M9", 420.432, 165.540],  # bump at 417.548, 159.645
  ["M9", 460.432, 155.540], ["M9", 460.432, 160.540], ["M9", 460.432, 165.540], ["M9", 465.432, 155.540], ["M9", 465.432, 160.540], ["M9", 465.432, 165.540], ["M9", 470.432, 155.540], ["M9", 470.432, 160.540], ["M9", 470.432, 165.540],  # bump at 467.548, 159.645
  ["M9", 510.432, 155.540], ["M9", 510.432, 160.540], ["M9", 510.432, 165.540], ["M9", 515.432, 155.540], ["M9", 515.432, 160.540], ["M9", 515.432, 165.540], ["M9", 520.432, 155.540], ["M9", 520.432, 160.540], ["M9", 520.432, 165.540],  # bump at 517.548, 159.645
  ["M9", 560.432, 155.540], ["M9", 560.432, 160.540], ["M9", 560.432, 165.540], ["M9", 565.432, 155.540], ["M9", 565.432, 160.540], ["M9", 565.432, 165.540], ["M9", 570.432, 155.540], ["M9", 570.432, 160.540], ["M9", 570.432, 165.540],  # bump at 567.548, 159.645
  ["M9", 610.432, 155.540], ["M9", 610.432, 160.540], ["M9", 610.432, 165.540], ["M9", 615.432, 155.540], ["M9", 615.432, 160.540], ["M9", 615.432, 165.540], ["M9", 620.432, 155.540], ["M9", 620.432, 160.540], ["M9", 620.432, 165.540],  # bump at 617.548, 159.645
]
sources.VSS = [
  ["M9", 37.932, 28.040], ["M9", 37.932, 33.040], ["M9", 37.932, 38.040], ["M9", 42.932, 28.040], ["M9", 42.932, 33.040], ["M9", 42.932, 38.040], ["M9", 47.932, 28.040], ["M9", 47.932, 33.040], ["M9", 47.932, 38.040],  # bump at 42.548, 34.645
  ["M9", 87.932, 28.040], ["M9", 87.932, 33.040], ["M9", 87.932, 38.040], ["M9", 92.932, 28.040], ["M9", 92.932, 33.040], ["M9", 92.932, 38.040], ["M9", 97.932, 28.040], ["M9", 97.932, 33.040], ["M9", 97.932, 38.040],  # bump at 92.548, 34.645
  ["M9", 137.932, 28.040], ["M9", 137.932, 33.040], ["M9", 137.932, 38.040], ["M9", 142.932, 28.040], ["M9", 142.932, 33.040], ["M9", 142.932, 38.040], ["M9", 147.932, 28.040], ["M9", 147.932, 33.040], ["M9", 147.932, 38.040],  # bump at 142.548, 34.645
  ["M9", 187.932, 28.040], ["M9", 187.932, 33.040], ["M9", 187.932, 38.040], ["M9", 192.932, 28.040], ["M9", 192.932, 33.040], ["M9", 192.932, 38.040], ["M9", 197.932, 28.040], ["M9", 197.932, 33.040], ["M9", 197.932, 38.040],  # bump at 192.548, 34.645
  ["M9", 237.932, 28.040], ["M9", 237.932, 33.040], ["M9", 237.932, 38.040], ["M9", 242.932, 28.040], ["M9", 242.932, 33.040], ["M9", 242.932, 38.040], ["M9", 247.932, 28.040], ["M9", 247.932, 33.040], ["M9", 247.932, 38.040],  # bump at 242.548, 34.645
  ["M9", 287.932, 28.040], ["M9", 287.932, 33.040], ["M9", 287.932, 38.040], ["M9", 292.932, 28.040], ["M9", 292.932, 33.040], ["M9", 292.932, 38.040], ["M9", 297.932, 28.040], ["M9", 297.932, 33.040], ["M9", 297.932, 38.040],  # bump at 292.548, 34.645
  ["M9", 337.932, 28.040], ["M9", 337.932, 33.040], ["M9", 337.932, 38.040], ["M9", 342.932, 28.040], ["M9", 342.932, 33.040], ["M9", 342.932, 38.040], ["M9", 347.932, 28.040], ["M9", 347.932, 33.040], ["M9", 347.932, 38.040],  # bump at 342.548, 34.645
  ["M9", 387.932, 28.040], ["M9", 387.932, 33.040], ["M9", 387.932, 38.040], ["M9", 392.932, 28.040], ["M9", 392.932, 33.040], ["M9", 392.932, 38.040], ["M9", 397.932, 28.040], ["M9", 397.932, 33.040], ["M9", 397.932, 38.040],  # bump at 392.548, 34.645
  ["M9", 437.932, 28.040], ["M9", 437.932, 33.040], ["M9", 437.932, 38.040], ["M9", 442.932, 28.040], ["M9", 442.932, 33.040], ["M9", 442.932, 38.040], ["M9", 447.932, 28.040], ["M9", 447.932, 33.040], ["M9", 447.932, 38.040],  # bump at 442.548, 34.645
  ["M9", 487.932, 28.040], ["M9", 487.932, 33.040], ["M9", 487.932, 38.040], ["M9", 492.932, 28.040], ["M9", 492.932, 33.040], ["M9", 492.932, 38.040], ["M9", 497.932, 28.040], ["M9", 497.932, 33.040], ["M9", 497.932, 38.040],  # bump at 492.548, 34.645
  ["M9", 537.932, 28.040], ["M9", 537.932, 33.040], ["M9", 537.932, 38.040], ["M9", 542.932, 28.040], ["M9", 542.932, 33.040], ["M9", 542.932, 38.040], ["M9", 547.932, 28.040], ["M9", 547.932, 33.040], ["M9", 547.932, 38.040],  # bump at 542.548, 34.645
  ["M9", 587.932, 28.040], ["M9", 587.932, 33.040], ["M9", 587.932, 38.040], ["M9", 592.932, 28.040], ["M9", 592.932, 33.040], ["M9", 592.932, 38.040], ["M9", 597.932, 28.040], ["M9", 597.932, 33.040], ["M9", 597.932, 38.040],  # bump at 592.548, 34.645
  ["M9", 637.932, 28.040], ["M9", 637.932, 33.040], ["M9", 637.932, 38.040], ["M9", 642.932, 28.040], ["M9", 642.932, 33.040], ["M9", 642.932, 38.040], ["M9", 647.932, 28.040], ["M9", 647.932, 33.040], ["M9", 647.932, 38.040],  # bump at 642.548, 34.645
  ["M9", 37.932, 78.040], ["M9", 37.932, 83.040], ["M9", 37.932, 88.040], ["M9", 42.932, 78.040], ["M9", 42.932, 83.040], ["M9", 42.932, 88.040], ["M9", 47.932, 78.040], ["M9", 47.932, 83.040], ["M9", 47.932, 88.040],  # bump at 42.548, 84.645
  ["M9", 87.932, 78.040], ["M9", 87.932, 83.040], ["M9", 87.932, 88.040], ["M9", 92.932, 78.040], ["M9", 92.932, 83.040], ["M9", 92.932, 88.040], ["M9", 97.932, 78.040], ["M9", 97.932, 83.040], ["M9", 97.932, 88.040],  # bump at 92.548, 84.645
  ["M9", 137.932, 78.040], ["M9", 137.932, 83.040], ["M9", 137.932, 88.040], ["M9", 142.932, 78.040], ["M9", 142.932, 83.040], ["M9", 142.932, 88.040], ["M9", 147.932, 78.040], ["M9", 147.932, 83.040], ["M9", 147.932, 88.040],  # bump at 142.548, 84.645
  ["M9", 187.932, 78.040], ["M9", 187.932, 83.040], ["M9", 187.932, 88.040], ["M9", 192.932, 78.040], ["M9", 192.932, 83.040], ["M9", 192.932, 88.040], ["M9", 197.932, 78.040], ["M9", 197.932, 83.040], ["M9", 197.932, 88.040],  # bump at 192.548, 84.645
  ["M9", 237.932, 78.040], ["M9", 237.932, 83.040], ["M9", 237.932, 88.040], ["M9", 242.932, 78.040], ["M9", 242.932, 83.040], ["M9", 242.932, 88.040], ["M9", 247.932, 78.040], ["M9", 247.932, 83.040], ["M9", 247.932, 88.040],  # bump at 242.548, 84.645
  ["M9", 287.932, 78.040], ["M9", 287.932, 83.040], ["M9", 287.932, 88.040], ["M9", 292.932, 78.040], ["M9", 292.932, 83.040], ["M9", 292.932, 88.040], ["M9", 297.932, 78.040], ["M9", 297.932, 83.040], ["M9", 297.932, 88.040],  # bump at 292.548, 84.645
  ["M9", 337.932, 78.040], ["M9", 337.932, 83.040], ["M9", 337.932, 88.040], ["M9", 342.932, 78.040], ["M9", 342.932, 83.040], ["M9", 342.932, 88.040], ["M9", 347.932, 78.040], ["M9", 347.932, 83.040], ["M9", 347.932, 88.040],  # bump at 342.548, 84.645
  ["M9", 387.932, 78.040], ["M9", 387.932, 83.040], ["M9", 387.932, 88.040], ["M9", 392.932, 78.040], ["M9", 392.932, 83.040], ["M9", 392.932, 88.040], ["M9", 397.932, 78.040], ["M9", 397.932, 83.040], ["M9", 397.932, 88.040],  # bump at 392.548, 84.645
  ["M9", 437.932, 78.040], ["M9", 437.932, 83.040], ["M9", 437.932, 88.040], ["M9", 442.932, 78.040], ["M9", 442.932, 83.040], ["M9", 442.932, 88.040], ["M9", 447.932, 78.040], ["M9", 447.932, 83.040], ["M9", 447.932, 88.040],  # bump at 442.548, 84.645
  ["M9", 487.932, 78.040], ["M9", 487.932, 83.040], ["M9", 487.932, 88.040], ["M9", 492.932, 78.040], ["M9", 492.932, 83.040], ["M9", 492.932, 88.040], ["M9", 497.932, 78.040], ["M9", 497.932, 83.040], ["M9", 497.932, 88.040],  # bump at 492.548, 84.645
  ["M9", 537.932, 78.040], ["M9", 537.932, 83.040], ["M9", 537.932, 88.040], ["M9", 542.932, 78.040], ["M9", 542.932, 83.040], ["M9", 542.932, 88.040], ["M9", 547.932, 78.040], ["M9", 547.932, 83.040], ["M9", 547.932, 88.040],  # bump at 542.548, 84.645
  ["M9", 587.932, 78.040], ["M9", 587.932, 83.040], ["M9", 587.932, 88.040], ["M9", 592.932, 78.040], ["M9", 592.932, 83.040], ["M9", 592.932, 88.040], ["M9", 597.932, 78.040], ["M9", 597.932, 83.040], ["M9", 597.932, 88.040],  # bump at 592.548, 84.645
  ["M9", 637.932, 78.040], ["M9", 637.932, 83.040], ["M9", 637.932, 88.040], ["M9", 642.932, 78.040], ["M9", 642.932, 83.040], ["M9", 642.932, 88.040], ["M9", 647.932, 78.040], ["M9", 647.932, 83.040], ["M9", 647.932, 88.040],  # bump at 642.548, 84.645
  ["M9", 37.932, 128.040], ["M9", 37.932, 133.040], ["M9", 37.932, 138.040], ["M9", 42.932, 128.040], ["M9", 42.932, 133.040], ["M9", 42.932, 138.040], ["M9", 47.932, 128.040], ["M9", 47.932, 133.040], ["M9", 47.932, 138.040],  # bump at 42.548, 134.645
  ["M9", 87.932, 128.040], ["M9", 87.932, 133.040], ["M9", 87.932, 138.040], ["M9", 92.932, 128.040], ["M9", 92.932, 133.040], ["M9", 92.932, 138.040], ["M9", 97.932, 128.040], ["M9", 97.932, 133.040], ["M9", 97.932, 138.040],  # bump at 92.548, 134.645
  ["M9", 137.932, 128.040], ["M9", 137.932, 133.040], ["M9", 137.932, 138.040], ["M9", 142.932, 128.040], ["M9", 142.932, 133.040], ["M9", 142.932, 138.040], ["M9", 147.932, 128.040], ["M9", 147.932, 133.040], ["M9", 147.932, 138.040],  # bump at 142.548, 134.645
  ["M9", 187.932, 128.040], ["M9", 187.932, 133.040], ["M9", 187.932, 138.040], ["M9", 192.932, 128.040], ["M9", 192.932, 133.040], ["M9", 192.932, 138.040], ["M9", 197.932, 128.040], ["M9", 197.932, 133.040], ["M9", 197.932, 138.040],  # bump at 192.548, 134.645
  ["M9", 237.932, 128.040], ["M9", 237.932, 133.040], ["M9", 237.932, 138.040], ["M9", 242.932, 128.040], ["M9", 242.932, 133.040], ["M9", 242.932, 138.040], ["M9", 247.932, 128.040], ["M9", 247.932, 133.040], ["M9", 247.932, 138.040],  # bump at 242.548, 134.645
  ["M9", 287.932, 128.040], ["M9", 287.932, 133.040], ["M9", 287.932, 138.040], ["M9", 292.932, 128.040], ["M9", 292.932, 133.040], ["M9", 292.932, 138.040], ["M9", 297.932, 128.040], ["M9", 297.932, 133.040], ["M9", 297.932, 138.040],  # bump at 292.548, 134.645
  ["M9", 337.932, 128.040], ["M9", 337.932, 133.040], ["M9", 337.932, 138.040], ["M9", 342.932, 128.040], ["M9", 342.932, 133.040], ["M9", 342.932, 138.040], ["M9", 347.932, 128.040], ["M9", 347.932, 133.040], ["M9", 347.932, 138.040],  # bump at 342.548, 134.645
  ["M9", 387.932, 128.040], ["M9", 387.932, 133.040], ["M9", 387.932, 138.040], ["M9", 392.932, 128.040], ["M9", 392.932, 133.040], ["M9", 392.932, 138.040], ["M9", 397.932, 128.040], ["M9", 397.932, 133.040], ["M9", 397.932, 138.040],  # bump at 392.548, 134.645
  ["M9", 437.932, 128.040], ["M9", 437.932, 133.040], ["M9", 437.932, 138.040], ["M9", 442.932, 128.040], ["M9", 442.932, 133.040], ["M9", 442.932, 138.040], ["M9", 447.932, 128.040], ["M9", 447.932, 133.040], ["M9", 447.932, 138.040],  # bump at 442.548, 134.645
  ["M9", 487.932, 128.040], ["M9", 487.932, 133.040], ["M9", 487.932, 138.040], ["M9", 492.932, 128.040], ["M9", 492.932, 133.040], ["M9", 492.932, 138.040], ["M9", 497.932, 128.040], ["M9", 497.932, 133.040], ["M9", 497.932, 138.040],  # bump at 492.548, 134.645
  ["M9", 537.932, 128.040], ["M9", 537.932, 133.040], ["M9", 537.932, 138.040], ["M9", 542.932, 128.040], ["M9", 542.932, 133.040], ["M9", 542.932, 138.040], ["M9", 547.932, 128.040], ["M9", 547.932, 133.040], ["M9", 547.932, 138.040],  # bump at 542.548, 134.645
  ["M9", 587.932, 128.040], ["M9", 587.932, 133.040], ["M9", 587.932, 138.040], ["M9", 592.932, 128.040], ["M9", 592.932, 133.040], ["M9", 592.932, 138.040], ["M9", 597.932, 128.040], ["M9", 597.932, 133.040], ["M9", 597.932, 138.040],  # bump at 592.548, 134.645
  ["M9", 637.932, 128.040], ["M9", 637.932, 133.040], ["M9", 637.932, 138.040], ["M9", 642.932, 128.040], ["M9", 642.932, 133.040], ["M9", 642.932, 138.040], ["M9", 647.932, 128.040], ["M9", 647.932, 133.040], ["M9", 647.932, 138.040],  # bump at 642.548, 134.645
]
