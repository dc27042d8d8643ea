# Feed points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps, taken as VDD
# and VSS straps alternating every 100 um from the north edge (VDD 100 um below it). Written by
# scripts/power_sources.py from the routed DEF: run 'make power_sources' after the outline changes.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 56.52, 1563.20], ["TopMetal1", 116.52, 1563.20], ["TopMetal1", 176.52, 1563.20], ["TopMetal1", 236.52, 1563.20],
    ["TopMetal1", 296.52, 1563.20], ["TopMetal1", 356.52, 1563.20], ["TopMetal1", 416.52, 1563.20], ["TopMetal1", 476.52, 1563.20],
    ["TopMetal1", 536.52, 1563.20], ["TopMetal1", 596.52, 1563.20], ["TopMetal1", 656.52, 1563.20], ["TopMetal1", 716.52, 1563.20],
    ["TopMetal1", 776.52, 1563.20], ["TopMetal1", 836.52, 1563.20], ["TopMetal1", 896.52, 1563.20], ["TopMetal1", 956.52, 1563.20],
    ["TopMetal1", 1016.52, 1563.20], ["TopMetal1", 1076.52, 1563.20], ["TopMetal1", 1136.52, 1563.20], ["TopMetal1", 1196.52, 1563.20],
    ["TopMetal1", 1256.52, 1563.20], ["TopMetal1", 1316.52, 1563.20], ["TopMetal1", 1376.52, 1563.20], ["TopMetal1", 1436.52, 1563.20],
    ["TopMetal1", 1496.52, 1563.20], ["TopMetal1", 1556.52, 1563.20], ["TopMetal1", 1616.52, 1563.20], ["TopMetal1", 1676.52, 1563.20],
    ["TopMetal1", 1736.52, 1563.20], ["TopMetal1", 1796.52, 1563.20], ["TopMetal1", 1856.52, 1563.20], ["TopMetal1", 1916.52, 1563.20],
    ["TopMetal1", 1976.52, 1563.20], ["TopMetal1", 2036.52, 1563.20], ["TopMetal1", 2096.52, 1563.20], ["TopMetal1", 2156.52, 1563.20],
    ["TopMetal1", 2216.52, 1563.20], ["TopMetal1", 2276.52, 1563.20], ["TopMetal1", 2336.52, 1563.20], ["TopMetal1", 2396.52, 1563.20],
    ["TopMetal1", 2456.52, 1563.20], ["TopMetal1", 56.52, 1363.20], ["TopMetal1", 116.52, 1363.20], ["TopMetal1", 176.52, 1363.20],
    ["TopMetal1", 236.52, 1363.20], ["TopMetal1", 296.52, 1363.20], ["TopMetal1", 356.52, 1363.20], ["TopMetal1", 416.52, 1363.20],
    ["TopMetal1", 476.52, 1363.20], ["TopMetal1", 536.52, 1363.20], ["TopMetal1", 596.52, 1363.20], ["TopMetal1", 656.52, 1363.20],
    ["TopMetal1", 716.52, 1363.20], ["TopMetal1", 776.52, 1363.20], ["TopMetal1", 836.52, 1363.20], ["TopMetal1", 896.52, 1363.20],
    ["TopMetal1", 956.52, 1363.20], ["TopMetal1", 1016.52, 1363.20], ["TopMetal1", 1076.52, 1363.20], ["TopMetal1", 1136.52, 1363.20],
    ["TopMetal1", 1196.52, 1363.20], ["TopMetal1", 1256.52, 1363.20], ["TopMetal1", 1316.52, 1363.20], ["TopMetal1", 1376.52, 1363.20],
    ["TopMetal1", 1436.52, 1363.20], ["TopMetal1", 1496.52, 1363.20], ["TopMetal1", 1556.52, 1363.20], ["TopMetal1", 1616.52, 1363.20],
    ["TopMetal1", 1676.52, 1363.20], ["TopMetal1", 1736.52, 1363.20], ["TopMetal1", 1796.52, 1363.20], ["TopMetal1", 1856.52, 1363.20],
    ["TopMetal1", 1916.52, 1363.20], ["TopMetal1", 1976.52, 1363.20], ["TopMetal1", 2036.52, 1363.20], ["TopMetal1", 2096.52, 1363.20],
    ["TopMetal1", 2156.52, 1363.20], ["TopMetal1", 2216.52, 1363.20], ["TopMetal1", 2276.52, 1363.20], ["TopMetal1", 2336.52, 1363.20],
    ["TopMetal1", 2396.52, 1363.20], ["TopMetal1", 2456.52, 1363.20], ["TopMetal1", 56.52, 1163.20], ["TopMetal1", 116.52, 1163.20],
    ["TopMetal1", 176.52, 1163.20], ["TopMetal1", 236.52, 1163.20], ["TopMetal1", 296.52, 1163.20], ["TopMetal1", 356.52, 1163.20],
    ["TopMetal1", 416.52, 1163.20], ["TopMetal1", 476.52, 1163.20], ["TopMetal1", 536.52, 1163.20], ["TopMetal1", 596.52, 1163.20],
    ["TopMetal1", 656.52, 1163.20], ["TopMetal1", 716.52, 1163.20], ["TopMetal1", 776.52, 1163.20], ["TopMetal1", 836.52, 1163.20],
    ["TopMetal1", 896.52, 1163.20], ["TopMetal1", 956.52, 1163.20], ["TopMetal1", 1016.52, 1163.20], ["TopMetal1", 1076.52, 1163.20],
    ["TopMetal1", 1136.52, 1163.20], ["TopMetal1", 1196.52, 1163.20], ["TopMetal1", 1256.52, 1163.20], ["TopMetal1", 1316.52, 1163.20],
    ["TopMetal1", 1376.52, 1163.20], ["TopMetal1", 1436.52, 1163.20], ["TopMetal1", 1496.52, 1163.20], ["TopMetal1", 1556.52, 1163.20],
    ["TopMetal1", 1616.52, 1163.20], ["TopMetal1", 1676.52, 1163.20], ["TopMetal1", 1736.52, 1163.20], ["TopMetal1", 1796.52, 1163.20],
    ["TopMetal1", 1856.52, 1163.20], ["TopMetal1", 1916.52, 1163.20], ["TopMetal1", 1976.52, 1163.20], ["TopMetal1", 2036.52, 1163.20],
    ["TopMetal1", 2096.52, 1163.20], ["TopMetal1", 2156.52, 1163.20], ["TopMetal1", 2216.52, 1163.20], ["TopMetal1", 2276.52, 1163.20],
    ["TopMetal1", 2336.52, 1163.20], ["TopMetal1", 2396.52, 1163.20], ["TopMetal1", 2456.52, 1163.20], ["TopMetal1", 56.52, 963.20],
    ["TopMetal1", 116.52, 963.20], ["TopMetal1", 176.52, 963.20], ["TopMetal1", 236.52, 963.20], ["TopMetal1", 296.52, 963.20],
    ["TopMetal1", 356.52, 963.20], ["TopMetal1", 416.52, 963.20], ["TopMetal1", 476.52, 963.20], ["TopMetal1", 536.52, 963.20],
    ["TopMetal1", 596.52, 963.20], ["TopMetal1", 656.52, 963.20], ["TopMetal1", 716.52, 963.20], ["TopMetal1", 776.52, 963.20],
    ["TopMetal1", 836.52, 963.20], ["TopMetal1", 896.52, 963.20], ["TopMetal1", 956.52, 963.20], ["TopMetal1", 1016.52, 963.20],
    ["TopMetal1", 1076.52, 963.20], ["TopMetal1", 1136.52, 963.20], ["TopMetal1", 1196.52, 963.20], ["TopMetal1", 1256.52, 963.20],
    ["TopMetal1", 1316.52, 963.20], ["TopMetal1", 1376.52, 963.20], ["TopMetal1", 1436.52, 963.20], ["TopMetal1", 1496.52, 963.20],
    ["TopMetal1", 1556.52, 963.20], ["TopMetal1", 1616.52, 963.20], ["TopMetal1", 1676.52, 963.20], ["TopMetal1", 1736.52, 963.20],
    ["TopMetal1", 1796.52, 963.20], ["TopMetal1", 1856.52, 963.20], ["TopMetal1", 1916.52, 963.20], ["TopMetal1", 1976.52, 963.20],
    ["TopMetal1", 2036.52, 963.20], ["TopMetal1", 2096.52, 963.20], ["TopMetal1", 2156.52, 963.20], ["TopMetal1", 2216.52, 963.20],
    ["TopMetal1", 2276.52, 963.20], ["TopMetal1", 2336.52, 963.20], ["TopMetal1", 2396.52, 963.20], ["TopMetal1", 2456.52, 963.20],
    ["TopMetal1", 56.52, 763.20], ["TopMetal1", 116.52, 763.20], ["TopMetal1", 176.52, 763.20], ["TopMetal1", 236.52, 763.20],
    ["TopMetal1", 296.52, 763.20], ["TopMetal1", 356.52, 763.20], ["TopMetal1", 416.52, 763.20], ["TopMetal1", 476.52, 763.20],
    ["TopMetal1", 536.52, 763.20], ["TopMetal1", 596.52, 763.20], ["TopMetal1", 656.52, 763.20], ["TopMetal1", 716.52, 763.20],
    ["TopMetal1", 776.52, 763.20], ["TopMetal1", 836.52, 763.20], ["TopMetal1", 896.52, 763.20], ["TopMetal1", 956.52, 763.20],
    ["TopMetal1", 1016.52, 763.20], ["TopMetal1", 1076.52, 763.20], ["TopMetal1", 1136.52, 763.20], ["TopMetal1", 1196.52, 763.20],
    ["TopMetal1", 1256.52, 763.20], ["TopMetal1", 1316.52, 763.20], ["TopMetal1", 1376.52, 763.20], ["TopMetal1", 1436.52, 763.20],
    ["TopMetal1", 1496.52, 763.20], ["TopMetal1", 1556.52, 763.20], ["TopMetal1", 1616.52, 763.20], ["TopMetal1", 1676.52, 763.20],
    ["TopMetal1", 1736.52, 763.20], ["TopMetal1", 1796.52, 763.20], ["TopMetal1", 1856.52, 763.20], ["TopMetal1", 1916.52, 763.20],
    ["TopMetal1", 1976.52, 763.20], ["TopMetal1", 2036.52, 763.20], ["TopMetal1", 2096.52, 763.20], ["TopMetal1", 2156.52, 763.20],
    ["TopMetal1", 2216.52, 763.20], ["TopMetal1", 2276.52, 763.20], ["TopMetal1", 2336.52, 763.20], ["TopMetal1", 2396.52, 763.20],
    ["TopMetal1", 2456.52, 763.20], ["TopMetal1", 56.52, 563.20], ["TopMetal1", 116.52, 563.20], ["TopMetal1", 176.52, 563.20],
    ["TopMetal1", 236.52, 563.20], ["TopMetal1", 296.52, 563.20], ["TopMetal1", 356.52, 563.20], ["TopMetal1", 416.52, 563.20],
    ["TopMetal1", 476.52, 563.20], ["TopMetal1", 536.52, 563.20], ["TopMetal1", 596.52, 563.20], ["TopMetal1", 656.52, 563.20],
    ["TopMetal1", 716.52, 563.20], ["TopMetal1", 776.52, 563.20], ["TopMetal1", 836.52, 563.20], ["TopMetal1", 896.52, 563.20],
    ["TopMetal1", 956.52, 563.20], ["TopMetal1", 1016.52, 563.20], ["TopMetal1", 1076.52, 563.20], ["TopMetal1", 1136.52, 563.20],
    ["TopMetal1", 1196.52, 563.20], ["TopMetal1", 1256.52, 563.20], ["TopMetal1", 1316.52, 563.20], ["TopMetal1", 1376.52, 563.20],
    ["TopMetal1", 1436.52, 563.20], ["TopMetal1", 1496.52, 563.20], ["TopMetal1", 1556.52, 563.20], ["TopMetal1", 1616.52, 563.20],
    ["TopMetal1", 1676.52, 563.20], ["TopMetal1", 1736.52, 563.20], ["TopMetal1", 1796.52, 563.20], ["TopMetal1", 1856.52, 563.20],
    ["TopMetal1", 1916.52, 563.20], ["TopMetal1", 1976.52, 563.20], ["TopMetal1", 2036.52, 563.20], ["TopMetal1", 2096.52, 563.20],
    ["TopMetal1", 2156.52, 563.20], ["TopMetal1", 2216.52, 563.20], ["TopMetal1", 2276.52, 563.20], ["TopMetal1", 2336.52, 563.20],
    ["TopMetal1", 2396.52, 563.20], ["TopMetal1", 2456.52, 563.20], ["TopMetal1", 56.52, 363.20], ["TopMetal1", 116.52, 363.20],
    ["TopMetal1", 176.52, 363.20], ["TopMetal1", 236.52, 363.20], ["TopMetal1", 296.52, 363.20], ["TopMetal1", 356.52, 363.20],
    ["TopMetal1", 416.52, 363.20], ["TopMetal1", 476.52, 363.20], ["TopMetal1", 536.52, 363.20], ["TopMetal1", 596.52, 363.20],
    ["TopMetal1", 656.52, 363.20], ["TopMetal1", 716.52, 363.20], ["TopMetal1", 776.52, 363.20], ["TopMetal1", 836.52, 363.20],
    ["TopMetal1", 896.52, 363.20], ["TopMetal1", 956.52, 363.20], ["TopMetal1", 1016.52, 363.20], ["TopMetal1", 1076.52, 363.20],
    ["TopMetal1", 1136.52, 363.20], ["TopMetal1", 1196.52, 363.20], ["TopMetal1", 1256.52, 363.20], ["TopMetal1", 1316.52, 363.20],
    ["TopMetal1", 1376.52, 363.20], ["TopMetal1", 1436.52, 363.20], ["TopMetal1", 1496.52, 363.20], ["TopMetal1", 1556.52, 363.20],
    ["TopMetal1", 1616.52, 363.20], ["TopMetal1", 1676.52, 363.20], ["TopMetal1", 1736.52, 363.20], ["TopMetal1", 1796.52, 363.20],
    ["TopMetal1", 1856.52, 363.20], ["TopMetal1", 1916.52, 363.20], ["TopMetal1", 1976.52, 363.20], ["TopMetal1", 2036.52, 363.20],
    ["TopMetal1", 2096.52, 363.20], ["TopMetal1", 2156.52, 363.20], ["TopMetal1", 2216.52, 363.20], ["TopMetal1", 2276.52, 363.20],
    ["TopMetal1", 2336.52, 363.20], ["TopMetal1", 2396.52, 363.20], ["TopMetal1", 2456.52, 363.20], ["TopMetal1", 56.52, 163.20],
    ["TopMetal1", 116.52, 163.20], ["TopMetal1", 176.52, 163.20], ["TopMetal1", 236.52, 163.20], ["TopMetal1", 296.52, 163.20],
    ["TopMetal1", 356.52, 163.20], ["TopMetal1", 416.52, 163.20], ["TopMetal1", 476.52, 163.20], ["TopMetal1", 536.52, 163.20],
    ["TopMetal1", 596.52, 163.20], ["TopMetal1", 656.52, 163.20], ["TopMetal1", 716.52, 163.20], ["TopMetal1", 776.52, 163.20],
    ["TopMetal1", 836.52, 163.20], ["TopMetal1", 896.52, 163.20], ["TopMetal1", 956.52, 163.20], ["TopMetal1", 1016.52, 163.20],
    ["TopMetal1", 1076.52, 163.20], ["TopMetal1", 1136.52, 163.20], ["TopMetal1", 1196.52, 163.20], ["TopMetal1", 1256.52, 163.20],
    ["TopMetal1", 1316.52, 163.20], ["TopMetal1", 1376.52, 163.20], ["TopMetal1", 1436.52, 163.20], ["TopMetal1", 1496.52, 163.20],
    ["TopMetal1", 1556.52, 163.20], ["TopMetal1", 1616.52, 163.20], ["TopMetal1", 1676.52, 163.20], ["TopMetal1", 1736.52, 163.20],
    ["TopMetal1", 1796.52, 163.20], ["TopMetal1", 1856.52, 163.20], ["TopMetal1", 1916.52, 163.20], ["TopMetal1", 1976.52, 163.20],
    ["TopMetal1", 2036.52, 163.20], ["TopMetal1", 2096.52, 163.20], ["TopMetal1", 2156.52, 163.20], ["TopMetal1", 2216.52, 163.20],
    ["TopMetal1", 2276.52, 163.20], ["TopMetal1", 2336.52, 163.20], ["TopMetal1", 2396.52, 163.20], ["TopMetal1", 2456.52, 163.20]
]
sources.VSS = [
    ["TopMetal1", 26.52, 1463.20], ["TopMetal1", 86.52, 1463.20], ["TopMetal1", 146.52, 1463.20], ["TopMetal1", 206.52, 1463.20],
    ["TopMetal1", 266.52, 1463.20], ["TopMetal1", 326.52, 1463.20], ["TopMetal1", 386.52, 1463.20], ["TopMetal1", 446.52, 1463.20],
    ["TopMetal1", 506.52, 1463.20], ["TopMetal1", 566.52, 1463.20], ["TopMetal1", 626.52, 1463.20], ["TopMetal1", 686.52, 1463.20],
    ["TopMetal1", 746.52, 1463.20], ["TopMetal1", 806.52, 1463.20], ["TopMetal1", 866.52, 1463.20], ["TopMetal1", 926.52, 1463.20],
    ["TopMetal1", 986.52, 1463.20], ["TopMetal1", 1046.52, 1463.20], ["TopMetal1", 1106.52, 1463.20], ["TopMetal1", 1166.52, 1463.20],
    ["TopMetal1", 1226.52, 1463.20], ["TopMetal1", 1286.52, 1463.20], ["TopMetal1", 1346.52, 1463.20], ["TopMetal1", 1406.52, 1463.20],
    ["TopMetal1", 1466.52, 1463.20], ["TopMetal1", 1526.52, 1463.20], ["TopMetal1", 1586.52, 1463.20], ["TopMetal1", 1646.52, 1463.20],
    ["TopMetal1", 1706.52, 1463.20], ["TopMetal1", 1766.52, 1463.20], ["TopMetal1", 1826.52, 1463.20], ["TopMetal1", 1886.52, 1463.20],
    ["TopMetal1", 1946.52, 1463.20], ["TopMetal1", 2006.52, 1463.20], ["TopMetal1", 2066.52, 1463.20], ["TopMetal1", 2126.52, 1463.20],
    ["TopMetal1", 2186.52, 1463.20], ["TopMetal1", 2246.52, 1463.20], ["TopMetal1", 2306.52, 1463.20], ["TopMetal1", 2366.52, 1463.20],
    ["TopMetal1", 2426.52, 1463.20], ["TopMetal1", 26.52, 1263.20], ["TopMetal1", 86.52, 1263.20], ["TopMetal1", 146.52, 1263.20],
    ["TopMetal1", 206.52, 1263.20], ["TopMetal1", 266.52, 1263.20], ["TopMetal1", 326.52, 1263.20], ["TopMetal1", 386.52, 1263.20],
    ["TopMetal1", 446.52, 1263.20], ["TopMetal1", 506.52, 1263.20], ["TopMetal1", 566.52, 1263.20], ["TopMetal1", 626.52, 1263.20],
    ["TopMetal1", 686.52, 1263.20], ["TopMetal1", 746.52, 1263.20], ["TopMetal1", 806.52, 1263.20], ["TopMetal1", 866.52, 1263.20],
    ["TopMetal1", 926.52, 1263.20], ["TopMetal1", 986.52, 1263.20], ["TopMetal1", 1046.52, 1263.20], ["TopMetal1", 1106.52, 1263.20],
    ["TopMetal1", 1166.52, 1263.20], ["TopMetal1", 1226.52, 1263.20], ["TopMetal1", 1286.52, 1263.20], ["TopMetal1", 1346.52, 1263.20],
    ["TopMetal1", 1406.52, 1263.20], ["TopMetal1", 1466.52, 1263.20], ["TopMetal1", 1526.52, 1263.20], ["TopMetal1", 1586.52, 1263.20],
    ["TopMetal1", 1646.52, 1263.20], ["TopMetal1", 1706.52, 1263.20], ["TopMetal1", 1766.52, 1263.20], ["TopMetal1", 1826.52, 1263.20],
    ["TopMetal1", 1886.52, 1263.20], ["TopMetal1", 1946.52, 1263.20], ["TopMetal1", 2006.52, 1263.20], ["TopMetal1", 2066.52, 1263.20],
    ["TopMetal1", 2126.52, 1263.20], ["TopMetal1", 2186.52, 1263.20], ["TopMetal1", 2246.52, 1263.20], ["TopMetal1", 2306.52, 1263.20],
    ["TopMetal1", 2366.52, 1263.20], ["TopMetal1", 2426.52, 1263.20], ["TopMetal1", 26.52, 1063.20], ["TopMetal1", 86.52, 1063.20],
    ["TopMetal1", 146.52, 1063.20], ["TopMetal1", 206.52, 1063.20], ["TopMetal1", 266.52, 1063.20], ["TopMetal1", 326.52, 1063.20],
    ["TopMetal1", 386.52, 1063.20], ["TopMetal1", 446.52, 1063.20], ["TopMetal1", 506.52, 1063.20], ["TopMetal1", 566.52, 1063.20],
    ["TopMetal1", 626.52, 1063.20], ["TopMetal1", 686.52, 1063.20], ["TopMetal1", 746.52, 1063.20], ["TopMetal1", 806.52, 1063.20],
    ["TopMetal1", 866.52, 1063.20], ["TopMetal1", 926.52, 1063.20], ["TopMetal1", 986.52, 1063.20], ["TopMetal1", 1046.52, 1063.20],
    ["TopMetal1", 1106.52, 1063.20], ["TopMetal1", 1166.52, 1063.20], ["TopMetal1", 1226.52, 1063.20], ["TopMetal1", 1286.52, 1063.20],
    ["TopMetal1", 1346.52, 1063.20], ["TopMetal1", 1406.52, 1063.20], ["TopMetal1", 1466.52, 1063.20], ["TopMetal1", 1526.52, 1063.20],
    ["TopMetal1", 1586.52, 1063.20], ["TopMetal1", 1646.52, 1063.20], ["TopMetal1", 1706.52, 1063.20], ["TopMetal1", 1766.52, 1063.20],
    ["TopMetal1", 1826.52, 1063.20], ["TopMetal1", 1886.52, 1063.20], ["TopMetal1", 1946.52, 1063.20], ["TopMetal1", 2006.52, 1063.20],
    ["TopMetal1", 2066.52, 1063.20], ["TopMetal1", 2126.52, 1063.20], ["TopMetal1", 2186.52, 1063.20], ["TopMetal1", 2246.52, 1063.20],
    ["TopMetal1", 2306.52, 1063.20], ["TopMetal1", 2366.52, 1063.20], ["TopMetal1", 2426.52, 1063.20], ["TopMetal1", 26.52, 863.20],
    ["TopMetal1", 86.52, 863.20], ["TopMetal1", 146.52, 863.20], ["TopMetal1", 206.52, 863.20], ["TopMetal1", 266.52, 863.20],
    ["TopMetal1", 326.52, 863.20], ["TopMetal1", 386.52, 863.20], ["TopMetal1", 446.52, 863.20], ["TopMetal1", 506.52, 863.20],
    ["TopMetal1", 566.52, 863.20], ["TopMetal1", 626.52, 863.20], ["TopMetal1", 686.52, 863.20], ["TopMetal1", 746.52, 863.20],
    ["TopMetal1", 806.52, 863.20], ["TopMetal1", 866.52, 863.20], ["TopMetal1", 926.52, 863.20], ["TopMetal1", 986.52, 863.20],
    ["TopMetal1", 1046.52, 863.20], ["TopMetal1", 1106.52, 863.20], ["TopMetal1", 1166.52, 863.20], ["TopMetal1", 1226.52, 863.20],
    ["TopMetal1", 1286.52, 863.20], ["TopMetal1", 1346.52, 863.20], ["TopMetal1", 1406.52, 863.20], ["TopMetal1", 1466.52, 863.20],
    ["TopMetal1", 1526.52, 863.20], ["TopMetal1", 1586.52, 863.20], ["TopMetal1", 1646.52, 863.20], ["TopMetal1", 1706.52, 863.20],
    ["TopMetal1", 1766.52, 863.20], ["TopMetal1", 1826.52, 863.20], ["TopMetal1", 1886.52, 863.20], ["TopMetal1", 1946.52, 863.20],
    ["TopMetal1", 2006.52, 863.20], ["TopMetal1", 2066.52, 863.20], ["TopMetal1", 2126.52, 863.20], ["TopMetal1", 2186.52, 863.20],
    ["TopMetal1", 2246.52, 863.20], ["TopMetal1", 2306.52, 863.20], ["TopMetal1", 2366.52, 863.20], ["TopMetal1", 2426.52, 863.20],
    ["TopMetal1", 26.52, 663.20], ["TopMetal1", 86.52, 663.20], ["TopMetal1", 146.52, 663.20], ["TopMetal1", 206.52, 663.20],
    ["TopMetal1", 266.52, 663.20], ["TopMetal1", 326.52, 663.20], ["TopMetal1", 386.52, 663.20], ["TopMetal1", 446.52, 663.20],
    ["TopMetal1", 506.52, 663.20], ["TopMetal1", 566.52, 663.20], ["TopMetal1", 626.52, 663.20], ["TopMetal1", 686.52, 663.20],
    ["TopMetal1", 746.52, 663.20], ["TopMetal1", 806.52, 663.20], ["TopMetal1", 866.52, 663.20], ["TopMetal1", 926.52, 663.20],
    ["TopMetal1", 986.52, 663.20], ["TopMetal1", 1046.52, 663.20], ["TopMetal1", 1106.52, 663.20], ["TopMetal1", 1166.52, 663.20],
    ["TopMetal1", 1226.52, 663.20], ["TopMetal1", 1286.52, 663.20], ["TopMetal1", 1346.52, 663.20], ["TopMetal1", 1406.52, 663.20],
    ["TopMetal1", 1466.52, 663.20], ["TopMetal1", 1526.52, 663.20], ["TopMetal1", 1586.52, 663.20], ["TopMetal1", 1646.52, 663.20],
    ["TopMetal1", 1706.52, 663.20], ["TopMetal1", 1766.52, 663.20], ["TopMetal1", 1826.52, 663.20], ["TopMetal1", 1886.52, 663.20],
    ["TopMetal1", 1946.52, 663.20], ["TopMetal1", 2006.52, 663.20], ["TopMetal1", 2066.52, 663.20], ["TopMetal1", 2126.52, 663.20],
    ["TopMetal1", 2186.52, 663.20], ["TopMetal1", 2246.52, 663.20], ["TopMetal1", 2306.52, 663.20], ["TopMetal1", 2366.52, 663.20],
    ["TopMetal1", 2426.52, 663.20], ["TopMetal1", 26.52, 463.20], ["TopMetal1", 86.52, 463.20], ["TopMetal1", 146.52, 463.20],
    ["TopMetal1", 206.52, 463.20], ["TopMetal1", 266.52, 463.20], ["TopMetal1", 326.52, 463.20], ["TopMetal1", 386.52, 463.20],
    ["TopMetal1", 446.52, 463.20], ["TopMetal1", 506.52, 463.20], ["TopMetal1", 566.52, 463.20], ["TopMetal1", 626.52, 463.20],
    ["TopMetal1", 686.52, 463.20], ["TopMetal1", 746.52, 463.20], ["TopMetal1", 806.52, 463.20], ["TopMetal1", 866.52, 463.20],
    ["TopMetal1", 926.52, 463.20], ["TopMetal1", 986.52, 463.20], ["TopMetal1", 1046.52, 463.20], ["TopMetal1", 1106.52, 463.20],
    ["TopMetal1", 1166.52, 463.20], ["TopMetal1", 1226.52, 463.20], ["TopMetal1", 1286.52, 463.20], ["TopMetal1", 1346.52, 463.20],
    ["TopMetal1", 1406.52, 463.20], ["TopMetal1", 1466.52, 463.20], ["TopMetal1", 1526.52, 463.20], ["TopMetal1", 1586.52, 463.20],
    ["TopMetal1", 1646.52, 463.20], ["TopMetal1", 1706.52, 463.20], ["TopMetal1", 1766.52, 463.20], ["TopMetal1", 1826.52, 463.20],
    ["TopMetal1", 1886.52, 463.20], ["TopMetal1", 1946.52, 463.20], ["TopMetal1", 2006.52, 463.20], ["TopMetal1", 2066.52, 463.20],
    ["TopMetal1", 2126.52, 463.20], ["TopMetal1", 2186.52, 463.20], ["TopMetal1", 2246.52, 463.20], ["TopMetal1", 2306.52, 463.20],
    ["TopMetal1", 2366.52, 463.20], ["TopMetal1", 2426.52, 463.20], ["TopMetal1", 26.52, 263.20], ["TopMetal1", 86.52, 263.20],
    ["TopMetal1", 146.52, 263.20], ["TopMetal1", 206.52, 263.20], ["TopMetal1", 266.52, 263.20], ["TopMetal1", 326.52, 263.20],
    ["TopMetal1", 386.52, 263.20], ["TopMetal1", 446.52, 263.20], ["TopMetal1", 506.52, 263.20], ["TopMetal1", 566.52, 263.20],
    ["TopMetal1", 626.52, 263.20], ["TopMetal1", 686.52, 263.20], ["TopMetal1", 746.52, 263.20], ["TopMetal1", 806.52, 263.20],
    ["TopMetal1", 866.52, 263.20], ["TopMetal1", 926.52, 263.20], ["TopMetal1", 986.52, 263.20], ["TopMetal1", 1046.52, 263.20],
    ["TopMetal1", 1106.52, 263.20], ["TopMetal1", 1166.52, 263.20], ["TopMetal1", 1226.52, 263.20], ["TopMetal1", 1286.52, 263.20],
    ["TopMetal1", 1346.52, 263.20], ["TopMetal1", 1406.52, 263.20], ["TopMetal1", 1466.52, 263.20], ["TopMetal1", 1526.52, 263.20],
    ["TopMetal1", 1586.52, 263.20], ["TopMetal1", 1646.52, 263.20], ["TopMetal1", 1706.52, 263.20], ["TopMetal1", 1766.52, 263.20],
    ["TopMetal1", 1826.52, 263.20], ["TopMetal1", 1886.52, 263.20], ["TopMetal1", 1946.52, 263.20], ["TopMetal1", 2006.52, 263.20],
    ["TopMetal1", 2066.52, 263.20], ["TopMetal1", 2126.52, 263.20], ["TopMetal1", 2186.52, 263.20], ["TopMetal1", 2246.52, 263.20],
    ["TopMetal1", 2306.52, 263.20], ["TopMetal1", 2366.52, 263.20], ["TopMetal1", 2426.52, 263.20], ["TopMetal1", 26.52, 63.20],
    ["TopMetal1", 86.52, 63.20], ["TopMetal1", 146.52, 63.20], ["TopMetal1", 206.52, 63.20], ["TopMetal1", 266.52, 63.20],
    ["TopMetal1", 326.52, 63.20], ["TopMetal1", 386.52, 63.20], ["TopMetal1", 446.52, 63.20], ["TopMetal1", 506.52, 63.20],
    ["TopMetal1", 566.52, 63.20], ["TopMetal1", 626.52, 63.20], ["TopMetal1", 686.52, 63.20], ["TopMetal1", 746.52, 63.20],
    ["TopMetal1", 806.52, 63.20], ["TopMetal1", 866.52, 63.20], ["TopMetal1", 926.52, 63.20], ["TopMetal1", 986.52, 63.20],
    ["TopMetal1", 1046.52, 63.20], ["TopMetal1", 1106.52, 63.20], ["TopMetal1", 1166.52, 63.20], ["TopMetal1", 1226.52, 63.20],
    ["TopMetal1", 1286.52, 63.20], ["TopMetal1", 1346.52, 63.20], ["TopMetal1", 1406.52, 63.20], ["TopMetal1", 1466.52, 63.20],
    ["TopMetal1", 1526.52, 63.20], ["TopMetal1", 1586.52, 63.20], ["TopMetal1", 1646.52, 63.20], ["TopMetal1", 1706.52, 63.20],
    ["TopMetal1", 1766.52, 63.20], ["TopMetal1", 1826.52, 63.20], ["TopMetal1", 1886.52, 63.20], ["TopMetal1", 1946.52, 63.20],
    ["TopMetal1", 2006.52, 63.20], ["TopMetal1", 2066.52, 63.20], ["TopMetal1", 2126.52, 63.20], ["TopMetal1", 2186.52, 63.20],
    ["TopMetal1", 2246.52, 63.20], ["TopMetal1", 2306.52, 63.20], ["TopMetal1", 2366.52, 63.20], ["TopMetal1", 2426.52, 63.20]
]
