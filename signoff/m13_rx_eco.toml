include = ["signoff/m13_rx.limits.toml", "signoff/m13_rx_block.toml"]
design = "build/eco/design.json"

# The ECO layout and the netlist synthesized from the patched RTL
[files]
synth = "build/eco/syn/m13_rx.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the DS2 hunt fix is a functional ECO on the release 1.0 routed layout, so new gates are placed around the cells of 1.0, which neither move nor go"
