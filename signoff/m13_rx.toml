include = "signoff/m13_rx.limits.toml"
design = "design.json"

[files]
synth = "build/syn/m13_rx.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/m13_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/m13_rx_shift.sdc"]

# Port budgets in shift mode follow the functional ones, and scan ports get half a period
[[timing.port]]
name = "li_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ds1_*"
modes = ["shift"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

# Clocks come from the chip's clock buffers, data from an abutting block's small buffers
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "ring_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/m13_sram_model.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/m13_sram_model.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/m13_sram_model.v"]

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the chains are stitched after the first global placement"
