include = ["signoff/m13_rx.limits.toml", "signoff/m13_rx_block.toml"]
design = "design.json"

# The layout folder, which "-D layout=FOLDER" moves for a trial layout
[vars]
layout = "build/pnr"

[files]
synth = "build/syn/m13_rx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 2.0 is laid out again on the footprint of release 1.x, which the chip's floorplan holds
[frozen]
start = "flow/m13_rx_footprint.def"
keep = ["ports", "pins", "pin_order", "outline"]
