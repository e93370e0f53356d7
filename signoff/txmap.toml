include = "signoff/txmap.limits.toml"
design = "designs/txmap.json"

[files]
synth = "build/top/2_synth.v"
odb = "build/top/15_eco.odb"
gds = "build/top/txmap.gds"

[[macro]]
name = "txmap_tile"
lef = "build/top/txmap_tile.lef"
gds = "build/tile/txmap_tile.gds"
lib = { slow = "build/top/txmap_tile_SS.lib", typical = "build/top/txmap_tile_TT.lib", fast = "build/top/txmap_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/txmap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txmap_shift.sdc"]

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
names = ["hburst", "hprot", "hmastlock", "hwdata", "htrans"]
reason = "AHB-Lite burst, protection and lock carry nothing this slave needs; htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which it treats alike; only the low ten write data bits reach a register"

[[allow]]
what = "constant_output"
names = ["hrdata"]
reason = "read data bits above every register's fields are zero"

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
# checkerboard, on the M9 straps of the mesh.
[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 16.132, 35.0], ["M9", 16.132, 85.0], ["M9", 16.132, 135.0], ["M9", 66.132, 35.0], ["M9", 66.132, 85.0], ["M9", 66.132, 135.0], ["M9", 116.132, 35.0], ["M9", 116.132, 85.0], ["M9", 116.132, 135.0], ["M9", 166.132, 35.0], ["M9", 166.132, 85.0], ["M9", 166.132, 135.0], ["M9", 216.132, 35.0], ["M9", 216.132, 85.0], ["M9", 216.132, 135.0], ["M9", 266.132, 35.0], ["M9", 266.132, 85.0], ["M9", 266.132, 135.0], ["M9", 316.132, 35.0], ["M9", 316.132, 85.0], ["M9", 316.132, 135.0], ["M9", 366.132, 35.0], ["M9", 366.132, 85.0], ["M9", 366.132, 135.0], ["M9", 416.132, 35.0], ["M9", 416.132, 85.0], ["M9", 416.132, 135.0], ["M9", 466.132, 35.0], ["M9", 466.132, 85.0], ["M9", 466.132, 135.0], ["M9", 516.132, 35.0], ["M9", 516.132, 85.0], ["M9", 516.132, 135.0], ["M9", 566.132, 35.0], ["M9", 566.132, 85.0], ["M9", 566.132, 135.0], ["M9", 616.132, 35.0], ["M9", 616.132, 85.0], ["M9", 616.132, 135.0]]
sources.VSS = [["M9", 37.932, 60.0], ["M9", 37.932, 110.0], ["M9", 37.932, 160.0], ["M9", 87.932, 60.0], ["M9", 87.932, 110.0], ["M9", 87.932, 160.0], ["M9", 137.932, 60.0], ["M9", 137.932, 110.0], ["M9", 137.932, 160.0], ["M9", 187.932, 60.0], ["M9", 187.932, 110.0], ["M9", 187.932, 160.0], ["M9", 237.932, 60.0], ["M9", 237.932, 110.0], ["M9", 237.932, 160.0], ["M9", 287.932, 60.0], ["M9", 287.932, 110.0], ["M9", 287.932, 160.0], ["M9", 337.932, 60.0], ["M9", 337.932, 110.0], ["M9", 337.932, 160.0], ["M9", 387.932, 60.0], ["M9", 387.932, 110.0], ["M9", 387.932, 160.0], ["M9", 437.932, 60.0], ["M9", 437.932, 110.0], ["M9", 437.932, 160.0], ["M9", 487.932, 60.0], ["M9", 487.932, 110.0], ["M9", 487.932, 160.0], ["M9", 537.932, 60.0], ["M9", 537.932, 110.0], ["M9", 537.932, 160.0], ["M9", 587.932, 60.0], ["M9", 587.932, 110.0], ["M9", 587.932, 160.0], ["M9", 637.932, 60.0], ["M9", 637.932, 110.0], ["M9", 637.932, 160.0]]
