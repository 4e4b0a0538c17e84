# The patched RTL of the ECO alone, for the function checks in CI: `make eco-rtl` writes
# build/eco/design.json, and the ECO's own configuration needs its layout as well
include = ["signoff/m13_rx.limits.toml", "signoff/m13_rx_block.toml"]
design = "build/eco/design.json"
