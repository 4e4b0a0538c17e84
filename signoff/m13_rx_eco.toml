# Release 2.2: the remote defect indication as a metal-only ECO on release 2.1's routed layout
include = ["signoff/m13_rx.limits.toml", "signoff/m13_rx_block.toml"]
design = "build/eco/design.json"

# The ECO layout and the netlist synthesized from the patched RTL
[files]
synth = "build/eco/syn/m13_rx.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# Every gate of the patch is a spare cell of release 2.1, and only the changed nets are routed
# again, on met1 to met3, so the cells, fill, clock tree and the masks from via3 up are those of
# the start layout
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "release 2.2 changes the metal and via masks up to met3 of release 2.1's routed layout, which build/pnr rebuilds from the same commit"
