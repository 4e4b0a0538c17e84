include = ["signoff/m13_rx.limits.toml", "signoff/m13_rx_block.toml"]
design = "design.json"

[files]
synth = "build/syn/m13_rx.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
