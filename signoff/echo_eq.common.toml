related_clocks = [["clk", "clk_axi"]]
patience = 2

# The extra rules of the PDK's deck run on one core. A release of a block over 10,000 cells leaves them out,
# and so does every run of this block.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/echo_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/echo_eq.shift.sdc"]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.55]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.55]
output_ns = [0.0, 4.55]

[[timing.port]]
name = "rst_axi_n"
modes = ["func"]
input_ns = [0.0, 7.30]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.55]
output_ns = [0.0, 4.55]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite access is answered with OKAY, as the interface document states"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are word aligned and address bits 1 and 0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
    "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable register field reaches bit 24, so the top byte and its strobe are never stored"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronized to clk by its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
modes = ["func"]
reason = "AXI reset pin, synchronized to clk_axi by its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axi_n"]
modes = ["shift"]
reason = "scan_mode bypasses both synchronizers, so each reset pin clears its domain directly from the tester"
