include = ["signoff/mtr_top.limits.toml", "signoff/mtr_top_power.toml"]
design = "designs/mtr_top.json"
patience = 4

[files]
synth = "build/mtr_top/1_synth.v"
odb = "build/mtr_top/6_final.odb"
gds = "build/mtr_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mtr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "mtr_peer"
lef = "build/mtr_peer/mtr_peer.lef"
gds = "build/mtr_peer/6_final.gds"
lib = { slow = "build/mtr_peer/mtr_peer_SS.lib", typical = "build/mtr_peer/mtr_peer_TT.lib", fast = "build/mtr_peer/mtr_peer_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_mode selects scan_clk at the clock roots"

# PORTS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.282]
output_ns = [0.0, 0.282]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave answers every transfer alike, so burst type and protection are not used, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_reg", "u_bridge.acknowledge_reg", "u_bridge.busy_reg"]
reason = "the register bridge's request, acknowledge and busy flags, each through two stages into the other clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "u_clock_reset.control_reset_n_reg"]
reason = "core_rst_n and fab_rst_n are asynchronous pins released through their reset synchronizers; the core reset state reaches the fabric side of the bridge through u_bridge.u_fab_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_address[*]_reg", "u_bridge.hold_wdata[*]_reg", "u_bridge.hold_write_reg", "u_bridge.hold_rdata[*]_reg"]
reason = "the bridge's held address, write data and read data, taken by the other clock only after the synchronized request or acknowledge shows them stable"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the top's scan inputs to the partitions' chains; chains shift only in shift mode, and in functional mode no register reads them. The partitions' scan outputs leave core_clk flops since their chains end on core_clk elements, so they are no crossing at the top"
