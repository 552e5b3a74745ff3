# Implementation part of the sign-off configurations of level pfc
# Included by signoff/pfc.toml (1.0 GHz) and signoff/pfc_fast.toml (1.1 GHz), which read the one layout.

# Supply feed points
# One bump of each rail on every M9 strap, at the middle of the strip, as the integration notes list them.
[power]
sources.VDD = [["M9", 10.56, 50.22], ["M9", 53.76, 50.22], ["M9", 96.96, 50.22], ["M9", 140.16, 50.22], ["M9", 183.36, 50.22], ["M9", 226.56, 50.22], ["M9", 269.76, 50.22], ["M9", 312.96, 50.22], ["M9", 356.16, 50.22], ["M9", 399.36, 50.22]]
sources.VSS = [["M9", 8.16, 50.22], ["M9", 51.36, 50.22], ["M9", 94.56, 50.22], ["M9", 137.76, 50.22], ["M9", 180.96, 50.22], ["M9", 224.16, 50.22], ["M9", 267.36, 50.22], ["M9", 310.56, 50.22], ["M9", 353.76, 50.22], ["M9", 396.96, 50.22]]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# Constant and unread pins
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "fills start on a 64-byte quarter and writes move one aligned 16-byte beat, so these address bits are always zero, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["axi_bresp", "axi_rresp[0]", "p*_req_addr[0]", "p*_req_addr[1]", "p*_req_addr[2]"]
reason = "a port moves aligned 64-bit words, so its three low address bits are ignored; a write response counts the same whatever its code, and rresp bit 1 alone tells SLVERR and DECERR from OKAY"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the 16 chains are stitched by location after global placement, so the RTL has only the scan ports and the two count registers at the heads of chains 0 and 8"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a two-flop reset synchronizer on each clock that they reach"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_mem_n"]
modes = ["shift", "capture"]
reason = "in test mode every reset synchronizer is bypassed so that the tester drives the synchronous resets from the pins, and it changes them only with the clocks stopped"

# Test pins
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before any clock runs and held by case analysis in every mode"

# scan_en has no entry: every sign-off mode holds it by case analysis, so no crossing on it is seen
# here. It is not static in operation. It rises only while the PLL clocks are stopped, and falls with
# them running at the start of a capture; the controllers take the fall into their PLL domain through
# u_sync_scan_en and pass the first pulse three PLL cycles later, so the fall must reach every SE pin
# of that domain before then. The flow bounds it to two core periods, and the project's scan_en check
# measures its arrival at every SE pin of the final layout against two periods of the pin's PLL clock.

[[crossing]]
scheme = "static"
from = ["u_clock_ctrl_core/count[*]_reg", "u_clock_ctrl_mem/count[*]_reg", "core_count_out_reg", "mem_count_out_reg"]
reason = "the count register on scan_clk holds still from the fall of scan_en until the next shift, and the PLL side loads it only after that fall has passed u_sync_scan_en, at least two PLL cycles later"

# Chain ends
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func", "capture"]
reason = "outside shift each scan_out follows the last register of its chain, in whatever domain that register lies, and the tester reads scan_out only in shift, when the whole chain runs on one scan leg"

# Core and memory clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_fill.*.u_wr_ptr_sync.d[*]_reg", "u_fill/*/rd_gray[*]_reg"]
reason = "Gray pointers of the demand, write, fill data and prefetch queues, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fill/*/entry[*]_reg"]
reason = "FIFO entries, read only once the Gray write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill/u_reset_handshake/request_reg", "u_fill/u_reset_handshake/acknowledge_reg"]
reason = "level handshake that opens the ports after a reset of either domain, each side through a two-flop synchronizer"

# Port budgets in the modes that the specification leaves open
# The functional ports toggle in shift too, since their registers shift, and the scan pins are
# held in the functional modes, so each keeps its own budget in every mode.
[[timing.port]]
name = "p*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in"
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out"
modes = ["func", "capture"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
