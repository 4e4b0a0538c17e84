# The ECO stage writes the list of removed gates as [frozen] except
include = ["signoff/m13_rx.limits.toml", "signoff/m13_rx_block.toml", "build/eco/pnr/9_function_frozen.toml"]
design = "build/eco/design.json"

# The ECO layout and the netlist synthesized from the patched RTL
[files]
synth = "build/eco/syn/m13_rx.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the DS2 hunt and buffer stage fixes are a functional ECO on the release 1.0 routed layout; the gates that the patch leaves without loads are removed, each named in the except list that the ECO stage writes, and every other cell of 1.0 keeps its place"
