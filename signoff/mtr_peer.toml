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

# PORTS
# Core-side ports are registered on both sides of the boundary, so each side keeps 70% of the period.
[[timing.port]]
name = ["core_rst_n", "merge_*", "snapshot_*", "epoch_*", "config_*", "scan_in*", "scan_out*"]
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

# REGISTERS CLOCKED APART FOR PIN TIMING
[[timing.offset]]
name = ["u_tx_serializer/divider_reg"]
reason = "the divider takes core_clk from the pin ahead of the delay section, so that the clock path shared by the TX pins stays short; it launches only tx_div"

[[timing.offset]]
name = ["u_rx_capture/*"]
reason = "the RX capture flops sit on a short rx_fwd branch beside the pins, which the lane budget of data delay minus rx_fwd insertion needs"
