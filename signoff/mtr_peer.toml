include = "signoff/mtr_peer.limits.toml"
design = "designs/mtr_peer.json"
patience = 2

[files]
synth = "build/mtr_peer/1_synth.v"
odb = "build/mtr_peer/6_final.odb"
gds = "build/mtr_peer/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mtr_peer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_peer_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_mode selects core_clk at the rx_fwd and tx_div roots"
