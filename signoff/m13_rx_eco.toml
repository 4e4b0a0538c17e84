# Release 2.2: the remote defect indication as a functional ECO on release 2.1's routed layout
# The ECO stage writes the fill cells that new buffers replaced as [frozen] except
include = ["signoff/m13_rx.limits.toml", "signoff/m13_rx_block.toml", "build/eco/pnr/patched.frozen.toml"]
design = "build/eco/design.json"

# The ECO layout and the netlist synthesized from the patched RTL
[files]
synth = "build/eco/syn/m13_rx.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# The patch's logic is on spare cells of release 2.1, and new buffers stand in place of fill
# cells where no spare can drive a net within the slew limit, so the base layers change there.
# Only the changed nets are routed again, on met1 to met3.
[frozen]
start = "build/pnr/final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "every start cell keeps its place and master except the fill cells that the ECO stage lists as replaced by new buffers (build/eco/pnr/spare_report.txt, New cells); the masks from via3 up are those of release 2.1"
