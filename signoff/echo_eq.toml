include = "signoff/echo_eq.limits.toml"
design = "design.json"
related_clocks = [["clk", "clk_axi"]]

[files]
synth = "build/echo_eq/1_synth.v"
def = "build/echo_eq/final.def"
gds = "build/echo_eq/final.gds"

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

# Feed points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps, taken as VDD and VSS
# straps alternating every 100 um from the north edge (VDD 100 um below it).
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 56.52, 1601.00], ["TopMetal1", 116.52, 1601.00], ["TopMetal1", 176.52, 1601.00], ["TopMetal1", 236.52, 1601.00],
    ["TopMetal1", 296.52, 1601.00], ["TopMetal1", 356.52, 1601.00], ["TopMetal1", 416.52, 1601.00], ["TopMetal1", 476.52, 1601.00],
    ["TopMetal1", 536.52, 1601.00], ["TopMetal1", 596.52, 1601.00], ["TopMetal1", 656.52, 1601.00], ["TopMetal1", 716.52, 1601.00],
    ["TopMetal1", 776.52, 1601.00], ["TopMetal1", 836.52, 1601.00], ["TopMetal1", 896.52, 1601.00], ["TopMetal1", 956.52, 1601.00],
    ["TopMetal1", 1016.52, 1601.00], ["TopMetal1", 1076.52, 1601.00], ["TopMetal1", 1136.52, 1601.00], ["TopMetal1", 1196.52, 1601.00],
    ["TopMetal1", 1256.52, 1601.00], ["TopMetal1", 1316.52, 1601.00], ["TopMetal1", 1376.52, 1601.00], ["TopMetal1", 1436.52, 1601.00],
    ["TopMetal1", 1496.52, 1601.00], ["TopMetal1", 1556.52, 1601.00], ["TopMetal1", 1616.52, 1601.00], ["TopMetal1", 1676.52, 1601.00],
    ["TopMetal1", 1736.52, 1601.00], ["TopMetal1", 1796.52, 1601.00], ["TopMetal1", 1856.52, 1601.00], ["TopMetal1", 1916.52, 1601.00],
    ["TopMetal1", 1976.52, 1601.00], ["TopMetal1", 2036.52, 1601.00], ["TopMetal1", 2096.52, 1601.00], ["TopMetal1", 2156.52, 1601.00],
    ["TopMetal1", 2216.52, 1601.00], ["TopMetal1", 2276.52, 1601.00], ["TopMetal1", 2336.52, 1601.00], ["TopMetal1", 2396.52, 1601.00],
    ["TopMetal1", 2456.52, 1601.00], ["TopMetal1", 2516.52, 1601.00], ["TopMetal1", 56.52, 1401.00], ["TopMetal1", 116.52, 1401.00],
    ["TopMetal1", 176.52, 1401.00], ["TopMetal1", 236.52, 1401.00], ["TopMetal1", 296.52, 1401.00], ["TopMetal1", 356.52, 1401.00],
    ["TopMetal1", 416.52, 1401.00], ["TopMetal1", 476.52, 1401.00], ["TopMetal1", 536.52, 1401.00], ["TopMetal1", 596.52, 1401.00],
    ["TopMetal1", 656.52, 1401.00], ["TopMetal1", 716.52, 1401.00], ["TopMetal1", 776.52, 1401.00], ["TopMetal1", 836.52, 1401.00],
    ["TopMetal1", 896.52, 1401.00], ["TopMetal1", 956.52, 1401.00], ["TopMetal1", 1016.52, 1401.00], ["TopMetal1", 1076.52, 1401.00],
    ["TopMetal1", 1136.52, 1401.00], ["TopMetal1", 1196.52, 1401.00], ["TopMetal1", 1256.52, 1401.00], ["TopMetal1", 1316.52, 1401.00],
    ["TopMetal1", 1376.52, 1401.00], ["TopMetal1", 1436.52, 1401.00], ["TopMetal1", 1496.52, 1401.00], ["TopMetal1", 1556.52, 1401.00],
    ["TopMetal1", 1616.52, 1401.00], ["TopMetal1", 1676.52, 1401.00], ["TopMetal1", 1736.52, 1401.00], ["TopMetal1", 1796.52, 1401.00],
    ["TopMetal1", 1856.52, 1401.00], ["TopMetal1", 1916.52, 1401.00], ["TopMetal1", 1976.52, 1401.00], ["TopMetal1", 2036.52, 1401.00],
    ["TopMetal1", 2096.52, 1401.00], ["TopMetal1", 2156.52, 1401.00], ["TopMetal1", 2216.52, 1401.00], ["TopMetal1", 2276.52, 1401.00],
    ["TopMetal1", 2336.52, 1401.00], ["TopMetal1", 2396.52, 1401.00], ["TopMetal1", 2456.52, 1401.00], ["TopMetal1", 2516.52, 1401.00],
    ["TopMetal1", 56.52, 1201.00], ["TopMetal1", 116.52, 1201.00], ["TopMetal1", 176.52, 1201.00], ["TopMetal1", 236.52, 1201.00],
    ["TopMetal1", 296.52, 1201.00], ["TopMetal1", 356.52, 1201.00], ["TopMetal1", 416.52, 1201.00], ["TopMetal1", 476.52, 1201.00],
    ["TopMetal1", 536.52, 1201.00], ["TopMetal1", 596.52, 1201.00], ["TopMetal1", 656.52, 1201.00], ["TopMetal1", 716.52, 1201.00],
    ["TopMetal1", 776.52, 1201.00], ["TopMetal1", 836.52, 1201.00], ["TopMetal1", 896.52, 1201.00], ["TopMetal1", 956.52, 1201.00],
    ["TopMetal1", 1016.52, 1201.00], ["TopMetal1", 1076.52, 1201.00], ["TopMetal1", 1136.52, 1201.00], ["TopMetal1", 1196.52, 1201.00],
    ["TopMetal1", 1256.52, 1201.00], ["TopMetal1", 1316.52, 1201.00], ["TopMetal1", 1376.52, 1201.00], ["TopMetal1", 1436.52, 1201.00],
    ["TopMetal1", 1496.52, 1201.00], ["TopMetal1", 1556.52, 1201.00], ["TopMetal1", 1616.52, 1201.00], ["TopMetal1", 1676.52, 1201.00],
    ["TopMetal1", 1736.52, 1201.00], ["TopMetal1", 1796.52, 1201.00], ["TopMetal1", 1856.52, 1201.00], ["TopMetal1", 1916.52, 1201.00],
    ["TopMetal1", 1976.52, 1201.00], ["TopMetal1", 2036.52, 1201.00], ["TopMetal1", 2096.52, 1201.00], ["TopMetal1", 2156.52, 1201.00],
    ["TopMetal1", 2216.52, 1201.00], ["TopMetal1", 2276.52, 1201.00], ["TopMetal1", 2336.52, 1201.00], ["TopMetal1", 2396.52, 1201.00],
    ["TopMetal1", 2456.52, 1201.00], ["TopMetal1", 2516.52, 1201.00], ["TopMetal1", 56.52, 1001.00], ["TopMetal1", 116.52, 1001.00],
    ["TopMetal1", 176.52, 1001.00], ["TopMetal1", 236.52, 1001.00], ["TopMetal1", 296.52, 1001.00], ["TopMetal1", 356.52, 1001.00],
    ["TopMetal1", 416.52, 1001.00], ["TopMetal1", 476.52, 1001.00], ["TopMetal1", 536.52, 1001.00], ["TopMetal1", 596.52, 1001.00],
    ["TopMetal1", 656.52, 1001.00], ["TopMetal1", 716.52, 1001.00], ["TopMetal1", 776.52, 1001.00], ["TopMetal1", 836.52, 1001.00],
    ["TopMetal1", 896.52, 1001.00], ["TopMetal1", 956.52, 1001.00], ["TopMetal1", 1016.52, 1001.00], ["TopMetal1", 1076.52, 1001.00],
    ["TopMetal1", 1136.52, 1001.00], ["TopMetal1", 1196.52, 1001.00], ["TopMetal1", 1256.52, 1001.00], ["TopMetal1", 1316.52, 1001.00],
    ["TopMetal1", 1376.52, 1001.00], ["TopMetal1", 1436.52, 1001.00], ["TopMetal1", 1496.52, 1001.00], ["TopMetal1", 1556.52, 1001.00],
    ["TopMetal1", 1616.52, 1001.00], ["TopMetal1", 1676.52, 1001.00], ["TopMetal1", 1736.52, 1001.00], ["TopMetal1", 1796.52, 1001.00],
    ["TopMetal1", 1856.52, 1001.00], ["TopMetal1", 1916.52, 1001.00], ["TopMetal1", 1976.52, 1001.00], ["TopMetal1", 2036.52, 1001.00],
    ["TopMetal1", 2096.52, 1001.00], ["TopMetal1", 2156.52, 1001.00], ["TopMetal1", 2216.52, 1001.00], ["TopMetal1", 2276.52, 1001.00],
    ["TopMetal1", 2336.52, 1001.00], ["TopMetal1", 2396.52, 1001.00], ["TopMetal1", 2456.52, 1001.00], ["TopMetal1", 2516.52, 1001.00],
    ["TopMetal1", 56.52, 801.00], ["TopMetal1", 116.52, 801.00], ["TopMetal1", 176.52, 801.00], ["TopMetal1", 236.52, 801.00],
    ["TopMetal1", 296.52, 801.00], ["TopMetal1", 356.52, 801.00], ["TopMetal1", 416.52, 801.00], ["TopMetal1", 476.52, 801.00],
    ["TopMetal1", 536.52, 801.00], ["TopMetal1", 596.52, 801.00], ["TopMetal1", 656.52, 801.00], ["TopMetal1", 716.52, 801.00],
    ["TopMetal1", 776.52, 801.00], ["TopMetal1", 836.52, 801.00], ["TopMetal1", 896.52, 801.00], ["TopMetal1", 956.52, 801.00],
    ["TopMetal1", 1016.52, 801.00], ["TopMetal1", 1076.52, 801.00], ["TopMetal1", 1136.52, 801.00], ["TopMetal1", 1196.52, 801.00],
    ["TopMetal1", 1256.52, 801.00], ["TopMetal1", 1316.52, 801.00], ["TopMetal1", 1376.52, 801.00], ["TopMetal1", 1436.52, 801.00],
    ["TopMetal1", 1496.52, 801.00], ["TopMetal1", 1556.52, 801.00], ["TopMetal1", 1616.52, 801.00], ["TopMetal1", 1676.52, 801.00],
    ["TopMetal1", 1736.52, 801.00], ["TopMetal1", 1796.52, 801.00], ["TopMetal1", 1856.52, 801.00], ["TopMetal1", 1916.52, 801.00],
    ["TopMetal1", 1976.52, 801.00], ["TopMetal1", 2036.52, 801.00], ["TopMetal1", 2096.52, 801.00], ["TopMetal1", 2156.52, 801.00],
    ["TopMetal1", 2216.52, 801.00], ["TopMetal1", 2276.52, 801.00], ["TopMetal1", 2336.52, 801.00], ["TopMetal1", 2396.52, 801.00],
    ["TopMetal1", 2456.52, 801.00], ["TopMetal1", 2516.52, 801.00], ["TopMetal1", 56.52, 601.00], ["TopMetal1", 116.52, 601.00],
    ["TopMetal1", 176.52, 601.00], ["TopMetal1", 236.52, 601.00], ["TopMetal1", 296.52, 601.00], ["TopMetal1", 356.52, 601.00],
    ["TopMetal1", 416.52, 601.00], ["TopMetal1", 476.52, 601.00], ["TopMetal1", 536.52, 601.00], ["TopMetal1", 596.52, 601.00],
    ["TopMetal1", 656.52, 601.00], ["TopMetal1", 716.52, 601.00], ["TopMetal1", 776.52, 601.00], ["TopMetal1", 836.52, 601.00],
    ["TopMetal1", 896.52, 601.00], ["TopMetal1", 956.52, 601.00], ["TopMetal1", 1016.52, 601.00], ["TopMetal1", 1076.52, 601.00],
    ["TopMetal1", 1136.52, 601.00], ["TopMetal1", 1196.52, 601.00], ["TopMetal1", 1256.52, 601.00], ["TopMetal1", 1316.52, 601.00],
    ["TopMetal1", 1376.52, 601.00], ["TopMetal1", 1436.52, 601.00], ["TopMetal1", 1496.52, 601.00], ["TopMetal1", 1556.52, 601.00],
    ["TopMetal1", 1616.52, 601.00], ["TopMetal1", 1676.52, 601.00], ["TopMetal1", 1736.52, 601.00], ["TopMetal1", 1796.52, 601.00],
    ["TopMetal1", 1856.52, 601.00], ["TopMetal1", 1916.52, 601.00], ["TopMetal1", 1976.52, 601.00], ["TopMetal1", 2036.52, 601.00],
    ["TopMetal1", 2096.52, 601.00], ["TopMetal1", 2156.52, 601.00], ["TopMetal1", 2216.52, 601.00], ["TopMetal1", 2276.52, 601.00],
    ["TopMetal1", 2336.52, 601.00], ["TopMetal1", 2396.52, 601.00], ["TopMetal1", 2456.52, 601.00], ["TopMetal1", 2516.52, 601.00],
    ["TopMetal1", 56.52, 401.00], ["TopMetal1", 116.52, 401.00], ["TopMetal1", 176.52, 401.00], ["TopMetal1", 236.52, 401.00],
    ["TopMetal1", 296.52, 401.00], ["TopMetal1", 356.52, 401.00], ["TopMetal1", 416.52, 401.00], ["TopMetal1", 476.52, 401.00],
    ["TopMetal1", 536.52, 401.00], ["TopMetal1", 596.52, 401.00], ["TopMetal1", 656.52, 401.00], ["TopMetal1", 716.52, 401.00],
    ["TopMetal1", 776.52, 401.00], ["TopMetal1", 836.52, 401.00], ["TopMetal1", 896.52, 401.00], ["TopMetal1", 956.52, 401.00],
    ["TopMetal1", 1016.52, 401.00], ["TopMetal1", 1076.52, 401.00], ["TopMetal1", 1136.52, 401.00], ["TopMetal1", 1196.52, 401.00],
    ["TopMetal1", 1256.52, 401.00], ["TopMetal1", 1316.52, 401.00], ["TopMetal1", 1376.52, 401.00], ["TopMetal1", 1436.52, 401.00],
    ["TopMetal1", 1496.52, 401.00], ["TopMetal1", 1556.52, 401.00], ["TopMetal1", 1616.52, 401.00], ["TopMetal1", 1676.52, 401.00],
    ["TopMetal1", 1736.52, 401.00], ["TopMetal1", 1796.52, 401.00], ["TopMetal1", 1856.52, 401.00], ["TopMetal1", 1916.52, 401.00],
    ["TopMetal1", 1976.52, 401.00], ["TopMetal1", 2036.52, 401.00], ["TopMetal1", 2096.52, 401.00], ["TopMetal1", 2156.52, 401.00],
    ["TopMetal1", 2216.52, 401.00], ["TopMetal1", 2276.52, 401.00], ["TopMetal1", 2336.52, 401.00], ["TopMetal1", 2396.52, 401.00],
    ["TopMetal1", 2456.52, 401.00], ["TopMetal1", 2516.52, 401.00], ["TopMetal1", 56.52, 201.00], ["TopMetal1", 116.52, 201.00],
    ["TopMetal1", 176.52, 201.00], ["TopMetal1", 236.52, 201.00], ["TopMetal1", 296.52, 201.00], ["TopMetal1", 356.52, 201.00],
    ["TopMetal1", 416.52, 201.00], ["TopMetal1", 476.52, 201.00], ["TopMetal1", 536.52, 201.00], ["TopMetal1", 596.52, 201.00],
    ["TopMetal1", 656.52, 201.00], ["TopMetal1", 716.52, 201.00], ["TopMetal1", 776.52, 201.00], ["TopMetal1", 836.52, 201.00],
    ["TopMetal1", 896.52, 201.00], ["TopMetal1", 956.52, 201.00], ["TopMetal1", 1016.52, 201.00], ["TopMetal1", 1076.52, 201.00],
    ["TopMetal1", 1136.52, 201.00], ["TopMetal1", 1196.52, 201.00], ["TopMetal1", 1256.52, 201.00], ["TopMetal1", 1316.52, 201.00],
    ["TopMetal1", 1376.52, 201.00], ["TopMetal1", 1436.52, 201.00], ["TopMetal1", 1496.52, 201.00], ["TopMetal1", 1556.52, 201.00],
    ["TopMetal1", 1616.52, 201.00], ["TopMetal1", 1676.52, 201.00], ["TopMetal1", 1736.52, 201.00], ["TopMetal1", 1796.52, 201.00],
    ["TopMetal1", 1856.52, 201.00], ["TopMetal1", 1916.52, 201.00], ["TopMetal1", 1976.52, 201.00], ["TopMetal1", 2036.52, 201.00],
    ["TopMetal1", 2096.52, 201.00], ["TopMetal1", 2156.52, 201.00], ["TopMetal1", 2216.52, 201.00], ["TopMetal1", 2276.52, 201.00],
    ["TopMetal1", 2336.52, 201.00], ["TopMetal1", 2396.52, 201.00], ["TopMetal1", 2456.52, 201.00], ["TopMetal1", 2516.52, 201.00],
    ["TopMetal1", 56.52, 1.00], ["TopMetal1", 116.52, 1.00], ["TopMetal1", 176.52, 1.00], ["TopMetal1", 236.52, 1.00],
    ["TopMetal1", 296.52, 1.00], ["TopMetal1", 356.52, 1.00], ["TopMetal1", 416.52, 1.00], ["TopMetal1", 476.52, 1.00],
    ["TopMetal1", 536.52, 1.00], ["TopMetal1", 596.52, 1.00], ["TopMetal1", 656.52, 1.00], ["TopMetal1", 716.52, 1.00],
    ["TopMetal1", 776.52, 1.00], ["TopMetal1", 836.52, 1.00], ["TopMetal1", 896.52, 1.00], ["TopMetal1", 956.52, 1.00],
    ["TopMetal1", 1016.52, 1.00], ["TopMetal1", 1076.52, 1.00], ["TopMetal1", 1136.52, 1.00], ["TopMetal1", 1196.52, 1.00],
    ["TopMetal1", 1256.52, 1.00], ["TopMetal1", 1316.52, 1.00], ["TopMetal1", 1376.52, 1.00], ["TopMetal1", 1436.52, 1.00],
    ["TopMetal1", 1496.52, 1.00], ["TopMetal1", 1556.52, 1.00], ["TopMetal1", 1616.52, 1.00], ["TopMetal1", 1676.52, 1.00],
    ["TopMetal1", 1736.52, 1.00], ["TopMetal1", 1796.52, 1.00], ["TopMetal1", 1856.52, 1.00], ["TopMetal1", 1916.52, 1.00],
    ["TopMetal1", 1976.52, 1.00], ["TopMetal1", 2036.52, 1.00], ["TopMetal1", 2096.52, 1.00], ["TopMetal1", 2156.52, 1.00],
    ["TopMetal1", 2216.52, 1.00], ["TopMetal1", 2276.52, 1.00], ["TopMetal1", 2336.52, 1.00], ["TopMetal1", 2396.52, 1.00],
    ["TopMetal1", 2456.52, 1.00], ["TopMetal1", 2516.52, 1.00]
]
sources.VSS = [
    ["TopMetal1", 26.52, 1501.00], ["TopMetal1", 86.52, 1501.00], ["TopMetal1", 146.52, 1501.00], ["TopMetal1", 206.52, 1501.00],
    ["TopMetal1", 266.52, 1501.00], ["TopMetal1", 326.52, 1501.00], ["TopMetal1", 386.52, 1501.00], ["TopMetal1", 446.52, 1501.00],
    ["TopMetal1", 506.52, 1501.00], ["TopMetal1", 566.52, 1501.00], ["TopMetal1", 626.52, 1501.00], ["TopMetal1", 686.52, 1501.00],
    ["TopMetal1", 746.52, 1501.00], ["TopMetal1", 806.52, 1501.00], ["TopMetal1", 866.52, 1501.00], ["TopMetal1", 926.52, 1501.00],
    ["TopMetal1", 986.52, 1501.00], ["TopMetal1", 1046.52, 1501.00], ["TopMetal1", 1106.52, 1501.00], ["TopMetal1", 1166.52, 1501.00],
    ["TopMetal1", 1226.52, 1501.00], ["TopMetal1", 1286.52, 1501.00], ["TopMetal1", 1346.52, 1501.00], ["TopMetal1", 1406.52, 1501.00],
    ["TopMetal1", 1466.52, 1501.00], ["TopMetal1", 1526.52, 1501.00], ["TopMetal1", 1586.52, 1501.00], ["TopMetal1", 1646.52, 1501.00],
    ["TopMetal1", 1706.52, 1501.00], ["TopMetal1", 1766.52, 1501.00], ["TopMetal1", 1826.52, 1501.00], ["TopMetal1", 1886.52, 1501.00],
    ["TopMetal1", 1946.52, 1501.00], ["TopMetal1", 2006.52, 1501.00], ["TopMetal1", 2066.52, 1501.00], ["TopMetal1", 2126.52, 1501.00],
    ["TopMetal1", 2186.52, 1501.00], ["TopMetal1", 2246.52, 1501.00], ["TopMetal1", 2306.52, 1501.00], ["TopMetal1", 2366.52, 1501.00],
    ["TopMetal1", 2426.52, 1501.00], ["TopMetal1", 2486.52, 1501.00], ["TopMetal1", 26.52, 1301.00], ["TopMetal1", 86.52, 1301.00],
    ["TopMetal1", 146.52, 1301.00], ["TopMetal1", 206.52, 1301.00], ["TopMetal1", 266.52, 1301.00], ["TopMetal1", 326.52, 1301.00],
    ["TopMetal1", 386.52, 1301.00], ["TopMetal1", 446.52, 1301.00], ["TopMetal1", 506.52, 1301.00], ["TopMetal1", 566.52, 1301.00],
    ["TopMetal1", 626.52, 1301.00], ["TopMetal1", 686.52, 1301.00], ["TopMetal1", 746.52, 1301.00], ["TopMetal1", 806.52, 1301.00],
    ["TopMetal1", 866.52, 1301.00], ["TopMetal1", 926.52, 1301.00], ["TopMetal1", 986.52, 1301.00], ["TopMetal1", 1046.52, 1301.00],
    ["TopMetal1", 1106.52, 1301.00], ["TopMetal1", 1166.52, 1301.00], ["TopMetal1", 1226.52, 1301.00], ["TopMetal1", 1286.52, 1301.00],
    ["TopMetal1", 1346.52, 1301.00], ["TopMetal1", 1406.52, 1301.00], ["TopMetal1", 1466.52, 1301.00], ["TopMetal1", 1526.52, 1301.00],
    ["TopMetal1", 1586.52, 1301.00], ["TopMetal1", 1646.52, 1301.00], ["TopMetal1", 1706.52, 1301.00], ["TopMetal1", 1766.52, 1301.00],
    ["TopMetal1", 1826.52, 1301.00], ["TopMetal1", 1886.52, 1301.00], ["TopMetal1", 1946.52, 1301.00], ["TopMetal1", 2006.52, 1301.00],
    ["TopMetal1", 2066.52, 1301.00], ["TopMetal1", 2126.52, 1301.00], ["TopMetal1", 2186.52, 1301.00], ["TopMetal1", 2246.52, 1301.00],
    ["TopMetal1", 2306.52, 1301.00], ["TopMetal1", 2366.52, 1301.00], ["TopMetal1", 2426.52, 1301.00], ["TopMetal1", 2486.52, 1301.00],
    ["TopMetal1", 26.52, 1101.00], ["TopMetal1", 86.52, 1101.00], ["TopMetal1", 146.52, 1101.00], ["TopMetal1", 206.52, 1101.00],
    ["TopMetal1", 266.52, 1101.00], ["TopMetal1", 326.52, 1101.00], ["TopMetal1", 386.52, 1101.00], ["TopMetal1", 446.52, 1101.00],
    ["TopMetal1", 506.52, 1101.00], ["TopMetal1", 566.52, 1101.00], ["TopMetal1", 626.52, 1101.00], ["TopMetal1", 686.52, 1101.00],
    ["TopMetal1", 746.52, 1101.00], ["TopMetal1", 806.52, 1101.00], ["TopMetal1", 866.52, 1101.00], ["TopMetal1", 926.52, 1101.00],
    ["TopMetal1", 986.52, 1101.00], ["TopMetal1", 1046.52, 1101.00], ["TopMetal1", 1106.52, 1101.00], ["TopMetal1", 1166.52, 1101.00],
    ["TopMetal1", 1226.52, 1101.00], ["TopMetal1", 1286.52, 1101.00], ["TopMetal1", 1346.52, 1101.00], ["TopMetal1", 1406.52, 1101.00],
    ["TopMetal1", 1466.52, 1101.00], ["TopMetal1", 1526.52, 1101.00], ["TopMetal1", 1586.52, 1101.00], ["TopMetal1", 1646.52, 1101.00],
    ["TopMetal1", 1706.52, 1101.00], ["TopMetal1", 1766.52, 1101.00], ["TopMetal1", 1826.52, 1101.00], ["TopMetal1", 1886.52, 1101.00],
    ["TopMetal1", 1946.52, 1101.00], ["TopMetal1", 2006.52, 1101.00], ["TopMetal1", 2066.52, 1101.00], ["TopMetal1", 2126.52, 1101.00],
    ["TopMetal1", 2186.52, 1101.00], ["TopMetal1", 2246.52, 1101.00], ["TopMetal1", 2306.52, 1101.00], ["TopMetal1", 2366.52, 1101.00],
    ["TopMetal1", 2426.52, 1101.00], ["TopMetal1", 2486.52, 1101.00], ["TopMetal1", 26.52, 901.00], ["TopMetal1", 86.52, 901.00],
    ["TopMetal1", 146.52, 901.00], ["TopMetal1", 206.52, 901.00], ["TopMetal1", 266.52, 901.00], ["TopMetal1", 326.52, 901.00],
    ["TopMetal1", 386.52, 901.00], ["TopMetal1", 446.52, 901.00], ["TopMetal1", 506.52, 901.00], ["TopMetal1", 566.52, 901.00],
    ["TopMetal1", 626.52, 901.00], ["TopMetal1", 686.52, 901.00], ["TopMetal1", 746.52, 901.00], ["TopMetal1", 806.52, 901.00],
    ["TopMetal1", 866.52, 901.00], ["TopMetal1", 926.52, 901.00], ["TopMetal1", 986.52, 901.00], ["TopMetal1", 1046.52, 901.00],
    ["TopMetal1", 1106.52, 901.00], ["TopMetal1", 1166.52, 901.00], ["TopMetal1", 1226.52, 901.00], ["TopMetal1", 1286.52, 901.00],
    ["TopMetal1", 1346.52, 901.00], ["TopMetal1", 1406.52, 901.00], ["TopMetal1", 1466.52, 901.00], ["TopMetal1", 1526.52, 901.00],
    ["TopMetal1", 1586.52, 901.00], ["TopMetal1", 1646.52, 901.00], ["TopMetal1", 1706.52, 901.00], ["TopMetal1", 1766.52, 901.00],
    ["TopMetal1", 1826.52, 901.00], ["TopMetal1", 1886.52, 901.00], ["TopMetal1", 1946.52, 901.00], ["TopMetal1", 2006.52, 901.00],
    ["TopMetal1", 2066.52, 901.00], ["TopMetal1", 2126.52, 901.00], ["TopMetal1", 2186.52, 901.00], ["TopMetal1", 2246.52, 901.00],
    ["TopMetal1", 2306.52, 901.00], ["TopMetal1", 2366.52, 901.00], ["TopMetal1", 2426.52, 901.00], ["TopMetal1", 2486.52, 901.00],
    ["TopMetal1", 26.52, 701.00], ["TopMetal1", 86.52, 701.00], ["TopMetal1", 146.52, 701.00], ["TopMetal1", 206.52, 701.00],
    ["TopMetal1", 266.52, 701.00], ["TopMetal1", 326.52, 701.00], ["TopMetal1", 386.52, 701.00], ["TopMetal1", 446.52, 701.00],
    ["TopMetal1", 506.52, 701.00], ["TopMetal1", 566.52, 701.00], ["TopMetal1", 626.52, 701.00], ["TopMetal1", 686.52, 701.00],
    ["TopMetal1", 746.52, 701.00], ["TopMetal1", 806.52, 701.00], ["TopMetal1", 866.52, 701.00], ["TopMetal1", 926.52, 701.00],
    ["TopMetal1", 986.52, 701.00], ["TopMetal1", 1046.52, 701.00], ["TopMetal1", 1106.52, 701.00], ["TopMetal1", 1166.52, 701.00],
    ["TopMetal1", 1226.52, 701.00], ["TopMetal1", 1286.52, 701.00], ["TopMetal1", 1346.52, 701.00], ["TopMetal1", 1406.52, 701.00],
    ["TopMetal1", 1466.52, 701.00], ["TopMetal1", 1526.52, 701.00], ["TopMetal1", 1586.52, 701.00], ["TopMetal1", 1646.52, 701.00],
    ["TopMetal1", 1706.52, 701.00], ["TopMetal1", 1766.52, 701.00], ["TopMetal1", 1826.52, 701.00], ["TopMetal1", 1886.52, 701.00],
    ["TopMetal1", 1946.52, 701.00], ["TopMetal1", 2006.52, 701.00], ["TopMetal1", 2066.52, 701.00], ["TopMetal1", 2126.52, 701.00],
    ["TopMetal1", 2186.52, 701.00], ["TopMetal1", 2246.52, 701.00], ["TopMetal1", 2306.52, 701.00], ["TopMetal1", 2366.52, 701.00],
    ["TopMetal1", 2426.52, 701.00], ["TopMetal1", 2486.52, 701.00], ["TopMetal1", 26.52, 501.00], ["TopMetal1", 86.52, 501.00],
    ["TopMetal1", 146.52, 501.00], ["TopMetal1", 206.52, 501.00], ["TopMetal1", 266.52, 501.00], ["TopMetal1", 326.52, 501.00],
    ["TopMetal1", 386.52, 501.00], ["TopMetal1", 446.52, 501.00], ["TopMetal1", 506.52, 501.00], ["TopMetal1", 566.52, 501.00],
    ["TopMetal1", 626.52, 501.00], ["TopMetal1", 686.52, 501.00], ["TopMetal1", 746.52, 501.00], ["TopMetal1", 806.52, 501.00],
    ["TopMetal1", 866.52, 501.00], ["TopMetal1", 926.52, 501.00], ["TopMetal1", 986.52, 501.00], ["TopMetal1", 1046.52, 501.00],
    ["TopMetal1", 1106.52, 501.00], ["TopMetal1", 1166.52, 501.00], ["TopMetal1", 1226.52, 501.00], ["TopMetal1", 1286.52, 501.00],
    ["TopMetal1", 1346.52, 501.00], ["TopMetal1", 1406.52, 501.00], ["TopMetal1", 1466.52, 501.00], ["TopMetal1", 1526.52, 501.00],
    ["TopMetal1", 1586.52, 501.00], ["TopMetal1", 1646.52, 501.00], ["TopMetal1", 1706.52, 501.00], ["TopMetal1", 1766.52, 501.00],
    ["TopMetal1", 1826.52, 501.00], ["TopMetal1", 1886.52, 501.00], ["TopMetal1", 1946.52, 501.00], ["TopMetal1", 2006.52, 501.00],
    ["TopMetal1", 2066.52, 501.00], ["TopMetal1", 2126.52, 501.00], ["TopMetal1", 2186.52, 501.00], ["TopMetal1", 2246.52, 501.00],
    ["TopMetal1", 2306.52, 501.00], ["TopMetal1", 2366.52, 501.00], ["TopMetal1", 2426.52, 501.00], ["TopMetal1", 2486.52, 501.00],
    ["TopMetal1", 26.52, 301.00], ["TopMetal1", 86.52, 301.00], ["TopMetal1", 146.52, 301.00], ["TopMetal1", 206.52, 301.00],
    ["TopMetal1", 266.52, 301.00], ["TopMetal1", 326.52, 301.00], ["TopMetal1", 386.52, 301.00], ["TopMetal1", 446.52, 301.00],
    ["TopMetal1", 506.52, 301.00], ["TopMetal1", 566.52, 301.00], ["TopMetal1", 626.52, 301.00], ["TopMetal1", 686.52, 301.00],
    ["TopMetal1", 746.52, 301.00], ["TopMetal1", 806.52, 301.00], ["TopMetal1", 866.52, 301.00], ["TopMetal1", 926.52, 301.00],
    ["TopMetal1", 986.52, 301.00], ["TopMetal1", 1046.52, 301.00], ["TopMetal1", 1106.52, 301.00], ["TopMetal1", 1166.52, 301.00],
    ["TopMetal1", 1226.52, 301.00], ["TopMetal1", 1286.52, 301.00], ["TopMetal1", 1346.52, 301.00], ["TopMetal1", 1406.52, 301.00],
    ["TopMetal1", 1466.52, 301.00], ["TopMetal1", 1526.52, 301.00], ["TopMetal1", 1586.52, 301.00], ["TopMetal1", 1646.52, 301.00],
    ["TopMetal1", 1706.52, 301.00], ["TopMetal1", 1766.52, 301.00], ["TopMetal1", 1826.52, 301.00], ["TopMetal1", 1886.52, 301.00],
    ["TopMetal1", 1946.52, 301.00], ["TopMetal1", 2006.52, 301.00], ["TopMetal1", 2066.52, 301.00], ["TopMetal1", 2126.52, 301.00],
    ["TopMetal1", 2186.52, 301.00], ["TopMetal1", 2246.52, 301.00], ["TopMetal1", 2306.52, 301.00], ["TopMetal1", 2366.52, 301.00],
    ["TopMetal1", 2426.52, 301.00], ["TopMetal1", 2486.52, 301.00], ["TopMetal1", 26.52, 101.00], ["TopMetal1", 86.52, 101.00],
    ["TopMetal1", 146.52, 101.00], ["TopMetal1", 206.52, 101.00], ["TopMetal1", 266.52, 101.00], ["TopMetal1", 326.52, 101.00],
    ["TopMetal1", 386.52, 101.00], ["TopMetal1", 446.52, 101.00], ["TopMetal1", 506.52, 101.00], ["TopMetal1", 566.52, 101.00],
    ["TopMetal1", 626.52, 101.00], ["TopMetal1", 686.52, 101.00], ["TopMetal1", 746.52, 101.00], ["TopMetal1", 806.52, 101.00],
    ["TopMetal1", 866.52, 101.00], ["TopMetal1", 926.52, 101.00], ["TopMetal1", 986.52, 101.00], ["TopMetal1", 1046.52, 101.00],
    ["TopMetal1", 1106.52, 101.00], ["TopMetal1", 1166.52, 101.00], ["TopMetal1", 1226.52, 101.00], ["TopMetal1", 1286.52, 101.00],
    ["TopMetal1", 1346.52, 101.00], ["TopMetal1", 1406.52, 101.00], ["TopMetal1", 1466.52, 101.00], ["TopMetal1", 1526.52, 101.00],
    ["TopMetal1", 1586.52, 101.00], ["TopMetal1", 1646.52, 101.00], ["TopMetal1", 1706.52, 101.00], ["TopMetal1", 1766.52, 101.00],
    ["TopMetal1", 1826.52, 101.00], ["TopMetal1", 1886.52, 101.00], ["TopMetal1", 1946.52, 101.00], ["TopMetal1", 2006.52, 101.00],
    ["TopMetal1", 2066.52, 101.00], ["TopMetal1", 2126.52, 101.00], ["TopMetal1", 2186.52, 101.00], ["TopMetal1", 2246.52, 101.00],
    ["TopMetal1", 2306.52, 101.00], ["TopMetal1", 2366.52, 101.00], ["TopMetal1", 2426.52, 101.00], ["TopMetal1", 2486.52, 101.00]
]
