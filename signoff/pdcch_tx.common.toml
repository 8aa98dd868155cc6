include = "signoff/pdcch_tx.limits.toml"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pdcch_tx_func.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after the first global placement and stitched again along the clock leaves after the tree"

# SCAN PORTS
# The tester drives and samples the chains with 3 ns of outside delay on the 10 ns shift clock.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# In func the chains carry no data: scan_en holds every scan input out of the flops and scan_out is not read.
# A nominal 100 ps times the first and last flops of each chain against its port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the APB byte address bits 1:0 are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "rd_rst_n"]
modes = ["func"]
reason = "each reset port enters only its own domain's two-flop synchronizer, on both edges"

[[crossing]]
scheme = "reset"
from = ["u_apb.alive"]
reason = "the clk side's out-of-reset flag, which follows the core reset alone, reaches the pclk side through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack", "u_slot_ctrl.slot_ready"]
reason = "request and acknowledge of the four-phase APB handshake, and the slot-ready levels for the read side, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write"]
reason = "held request fields load at the transfer's start and stay until the clk side captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.rdata_hold", "u_apb.err_hold"]
reason = "held response, loaded at the clk edge at which the acknowledge rises; the pclk side loads it into its read data only on the second synchronizer stage's output, at least one pclk cycle after the first stage takes the acknowledge, and the holds load again only when the next request is answered"
