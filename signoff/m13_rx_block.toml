# Modes, ports, macros and crossings of m13_rx, shared by the release and ECO configurations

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

# In shift mode the tester drives the resets like scan data
[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_pct = [0, 50]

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

# The run-time LEF copies give each SRAM input pin an antenna gate area, which the kit's
# LEF lacks, so that the antenna check sees the nets into the macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/m13_sram_model.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/m13_sram_model.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/m13_sram_model.v"]

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the chains are stitched after the first global placement"

# The kit's SRAM views put a 0.04 ns slew limit on the address and mask pins, which no
# cell of the library meets at the slow corner. These pins are held to the SDC's limit.
[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the typical-only SRAM view sets 0.04 ns on address and mask pins, below any cell's output slew at ss_100C_1v60; the SDC's 0.75 ns limit binds instead"

# Crossings between clk and ring_clk, and the asynchronous resets

[[crossing]]
scheme = "synchroniser"
from = ["u_config.reg_ack", "u_config.reg_in_reset", "u_ring_node.reg_req"]
reason = "request, acknowledge and the core-reset flag of the register handshake, each through a two-flop m13_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset pin reaches only its two-flop synchronizer while test_mode is 0"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "the ring reset pin reaches only its two-flop synchronizer while test_mode is 0"

[[crossing]]
scheme = "qualified"
from = ["u_config.reg_found", "u_config.reg_rdata"]
reason = "the answer is loaded only when the core executes, held while the acknowledge is high, and taken by the ring node only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_wdata", "u_ring_node.reg_write", "u_ring_node.reg_addr"]
reason = "the request fields are loaded only while the handshake is idle, held while the request is high, and used by the core only after the synchronized request"
