include = "signoff/mtr_top.limits.toml"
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
