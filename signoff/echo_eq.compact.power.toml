# Feed points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps, taken as VDD
# and VSS straps alternating every 100 um from the north edge (VDD 100 um below it). Written by
# scripts/power_sources.py from the routed DEF: run 'make power_sources' after the outline changes.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 56.52, 1423.34], ["TopMetal1", 116.52, 1423.34], ["TopMetal1", 176.52, 1423.34], ["TopMetal1", 236.52, 1423.34],
    ["TopMetal1", 296.52, 1423.34], ["TopMetal1", 356.52, 1423.34], ["TopMetal1", 416.52, 1423.34], ["TopMetal1", 476.52, 1423.34],
    ["TopMetal1", 536.52, 1423.34], ["TopMetal1", 596.52, 1423.34], ["TopMetal1", 656.52, 1423.34], ["TopMetal1", 716.52, 1423.34],
    ["TopMetal1", 776.52, 1423.34], ["TopMetal1", 836.52, 1423.34], ["TopMetal1", 896.52, 1423.34], ["TopMetal1", 956.52, 1423.34],
    ["TopMetal1", 1016.52, 1423.34], ["TopMetal1", 1076.52, 1423.34], ["TopMetal1", 1136.52, 1423.34], ["TopMetal1", 1196.52, 1423.34],
    ["TopMetal1", 1256.52, 1423.34], ["TopMetal1", 1316.52, 1423.34], ["TopMetal1", 1376.52, 1423.34], ["TopMetal1", 1436.52, 1423.34],
    ["TopMetal1", 1496.52, 1423.34], ["TopMetal1", 1556.52, 1423.34], ["TopMetal1", 1616.52, 1423.34], ["TopMetal1", 1676.52, 1423.34],
    ["TopMetal1", 1736.52, 1423.34], ["TopMetal1", 1796.52, 1423.34], ["TopMetal1", 1856.52, 1423.34], ["TopMetal1", 1916.52, 1423.34],
    ["TopMetal1", 1976.52, 1423.34], ["TopMetal1", 2036.52, 1423.34], ["TopMetal1", 2096.52, 1423.34], ["TopMetal1", 2156.52, 1423.34],
    ["TopMetal1", 2216.52, 1423.34], ["TopMetal1", 56.52, 1223.34], ["TopMetal1", 116.52, 1223.34], ["TopMetal1", 176.52, 1223.34],
    ["TopMetal1", 236.52, 1223.34], ["TopMetal1", 296.52, 1223.34], ["TopMetal1", 356.52, 1223.34], ["TopMetal1", 416.52, 1223.34],
    ["TopMetal1", 476.52, 1223.34], ["TopMetal1", 536.52, 1223.34], ["TopMetal1", 596.52, 1223.34], ["TopMetal1", 656.52, 1223.34],
    ["TopMetal1", 716.52, 1223.34], ["TopMetal1", 776.52, 1223.34], ["TopMetal1", 836.52, 1223.34], ["TopMetal1", 896.52, 1223.34],
    ["TopMetal1", 956.52, 1223.34], ["TopMetal1", 1016.52, 1223.34], ["TopMetal1", 1076.52, 1223.34], ["TopMetal1", 1136.52, 1223.34],
    ["TopMetal1", 1196.52, 1223.34], ["TopMetal1", 1256.52, 1223.34], ["TopMetal1", 1316.52, 1223.34], ["TopMetal1", 1376.52, 1223.34],
    ["TopMetal1", 1436.52, 1223.34], ["TopMetal1", 1496.52, 1223.34], ["TopMetal1", 1556.52, 1223.34], ["TopMetal1", 1616.52, 1223.34],
    ["TopMetal1", 1676.52, 1223.34], ["TopMetal1", 1736.52, 1223.34], ["TopMetal1", 1796.52, 1223.34], ["TopMetal1", 1856.52, 1223.34],
    ["TopMetal1", 1916.52, 1223.34], ["TopMetal1", 1976.52, 1223.34], ["TopMetal1", 2036.52, 1223.34], ["TopMetal1", 2096.52, 1223.34],
    ["TopMetal1", 2156.52, 1223.34], ["TopMetal1", 2216.52, 1223.34], ["TopMetal1", 56.52, 1023.34], ["TopMetal1", 116.52, 1023.34],
    ["TopMetal1", 176.52, 1023.34], ["TopMetal1", 236.52, 1023.34], ["TopMetal1", 296.52, 1023.34], ["TopMetal1", 356.52, 1023.34],
    ["TopMetal1", 416.52, 1023.34], ["TopMetal1", 476.52, 1023.34], ["TopMetal1", 536.52, 1023.34], ["TopMetal1", 596.52, 1023.34],
    ["TopMetal1", 656.52, 1023.34], ["TopMetal1", 716.52, 1023.34], ["TopMetal1", 776.52, 1023.34], ["TopMetal1", 836.52, 1023.34],
    ["TopMetal1", 896.52, 1023.34], ["TopMetal1", 956.52, 1023.34], ["TopMetal1", 1016.52, 1023.34], ["TopMetal1", 1076.52, 1023.34],
    ["TopMetal1", 1136.52, 1023.34], ["TopMetal1", 1196.52, 1023.34], ["TopMetal1", 1256.52, 1023.34], ["TopMetal1", 1316.52, 1023.34],
    ["TopMetal1", 1376.52, 1023.34], ["TopMetal1", 1436.52, 1023.34], ["TopMetal1", 1496.52, 1023.34], ["TopMetal1", 1556.52, 1023.34],
    ["TopMetal1", 1616.52, 1023.34], ["TopMetal1", 1676.52, 1023.34], ["TopMetal1", 1736.52, 1023.34], ["TopMetal1", 1796.52, 1023.34],
    ["TopMetal1", 1856.52, 1023.34], ["TopMetal1", 1916.52, 1023.34], ["TopMetal1", 1976.52, 1023.34], ["TopMetal1", 2036.52, 1023.34],
    ["TopMetal1", 2096.52, 1023.34], ["TopMetal1", 2156.52, 1023.34], ["TopMetal1", 2216.52, 1023.34], ["TopMetal1", 56.52, 823.34],
    ["TopMetal1", 116.52, 823.34], ["TopMetal1", 176.52, 823.34], ["TopMetal1", 236.52, 823.34], ["TopMetal1", 296.52, 823.34],
    ["TopMetal1", 356.52, 823.34], ["TopMetal1", 416.52, 823.34], ["TopMetal1", 476.52, 823.34], ["TopMetal1", 536.52, 823.34],
    ["TopMetal1", 596.52, 823.34], ["TopMetal1", 656.52, 823.34], ["TopMetal1", 716.52, 823.34], ["TopMetal1", 776.52, 823.34],
    ["TopMetal1", 836.52, 823.34], ["TopMetal1", 896.52, 823.34], ["TopMetal1", 956.52, 823.34], ["TopMetal1", 1016.52, 823.34],
    ["TopMetal1", 1076.52, 823.34], ["TopMetal1", 1136.52, 823.34], ["TopMetal1", 1196.52, 823.34], ["TopMetal1", 1256.52, 823.34],
    ["TopMetal1", 1316.52, 823.34], ["TopMetal1", 1376.52, 823.34], ["TopMetal1", 1436.52, 823.34], ["TopMetal1", 1496.52, 823.34],
    ["TopMetal1", 1556.52, 823.34], ["TopMetal1", 1616.52, 823.34], ["TopMetal1", 1676.52, 823.34], ["TopMetal1", 1736.52, 823.34],
    ["TopMetal1", 1796.52, 823.34], ["TopMetal1", 1856.52, 823.34], ["TopMetal1", 1916.52, 823.34], ["TopMetal1", 1976.52, 823.34],
    ["TopMetal1", 2036.52, 823.34], ["TopMetal1", 2096.52, 823.34], ["TopMetal1", 2156.52, 823.34], ["TopMetal1", 2216.52, 823.34],
    ["TopMetal1", 56.52, 623.34], ["TopMetal1", 116.52, 623.34], ["TopMetal1", 176.52, 623.34], ["TopMetal1", 236.52, 623.34],
    ["TopMetal1", 296.52, 623.34], ["TopMetal1", 356.52, 623.34], ["TopMetal1", 416.52, 623.34], ["TopMetal1", 476.52, 623.34],
    ["TopMetal1", 536.52, 623.34], ["TopMetal1", 596.52, 623.34], ["TopMetal1", 656.52, 623.34], ["TopMetal1", 716.52, 623.34],
    ["TopMetal1", 776.52, 623.34], ["TopMetal1", 836.52, 623.34], ["TopMetal1", 896.52, 623.34], ["TopMetal1", 956.52, 623.34],
    ["TopMetal1", 1016.52, 623.34], ["TopMetal1", 1076.52, 623.34], ["TopMetal1", 1136.52, 623.34], ["TopMetal1", 1196.52, 623.34],
    ["TopMetal1", 1256.52, 623.34], ["TopMetal1", 1316.52, 623.34], ["TopMetal1", 1376.52, 623.34], ["TopMetal1", 1436.52, 623.34],
    ["TopMetal1", 1496.52, 623.34], ["TopMetal1", 1556.52, 623.34], ["TopMetal1", 1616.52, 623.34], ["TopMetal1", 1676.52, 623.34],
    ["TopMetal1", 1736.52, 623.34], ["TopMetal1", 1796.52, 623.34], ["TopMetal1", 1856.52, 623.34], ["TopMetal1", 1916.52, 623.34],
    ["TopMetal1", 1976.52, 623.34], ["TopMetal1", 2036.52, 623.34], ["TopMetal1", 2096.52, 623.34], ["TopMetal1", 2156.52, 623.34],
    ["TopMetal1", 2216.52, 623.34], ["TopMetal1", 56.52, 423.34], ["TopMetal1", 116.52, 423.34], ["TopMetal1", 176.52, 423.34],
    ["TopMetal1", 236.52, 423.34], ["TopMetal1", 296.52, 423.34], ["TopMetal1", 356.52, 423.34], ["TopMetal1", 416.52, 423.34],
    ["TopMetal1", 476.52, 423.34], ["TopMetal1", 536.52, 423.34], ["TopMetal1", 596.52, 423.34], ["TopMetal1", 656.52, 423.34],
    ["TopMetal1", 716.52, 423.34], ["TopMetal1", 776.52, 423.34], ["TopMetal1", 836.52, 423.34], ["TopMetal1", 896.52, 423.34],
    ["TopMetal1", 956.52, 423.34], ["TopMetal1", 1016.52, 423.34], ["TopMetal1", 1076.52, 423.34], ["TopMetal1", 1136.52, 423.34],
    ["TopMetal1", 1196.52, 423.34], ["TopMetal1", 1256.52, 423.34], ["TopMetal1", 1316.52, 423.34], ["TopMetal1", 1376.52, 423.34],
    ["TopMetal1", 1436.52, 423.34], ["TopMetal1", 1496.52, 423.34], ["TopMetal1", 1556.52, 423.34], ["TopMetal1", 1616.52, 423.34],
    ["TopMetal1", 1676.52, 423.34], ["TopMetal1", 1736.52, 423.34], ["TopMetal1", 1796.52, 423.34], ["TopMetal1", 1856.52, 423.34],
    ["TopMetal1", 1916.52, 423.34], ["TopMetal1", 1976.52, 423.34], ["TopMetal1", 2036.52, 423.34], ["TopMetal1", 2096.52, 423.34],
    ["TopMetal1", 2156.52, 423.34], ["TopMetal1", 2216.52, 423.34], ["TopMetal1", 56.52, 223.34], ["TopMetal1", 116.52, 223.34],
    ["TopMetal1", 176.52, 223.34], ["TopMetal1", 236.52, 223.34], ["TopMetal1", 296.52, 223.34], ["TopMetal1", 356.52, 223.34],
    ["TopMetal1", 416.52, 223.34], ["TopMetal1", 476.52, 223.34], ["TopMetal1", 536.52, 223.34], ["TopMetal1", 596.52, 223.34],
    ["TopMetal1", 656.52, 223.34], ["TopMetal1", 716.52, 223.34], ["TopMetal1", 776.52, 223.34], ["TopMetal1", 836.52, 223.34],
    ["TopMetal1", 896.52, 223.34], ["TopMetal1", 956.52, 223.34], ["TopMetal1", 1016.52, 223.34], ["TopMetal1", 1076.52, 223.34],
    ["TopMetal1", 1136.52, 223.34], ["TopMetal1", 1196.52, 223.34], ["TopMetal1", 1256.52, 223.34], ["TopMetal1", 1316.52, 223.34],
    ["TopMetal1", 1376.52, 223.34], ["TopMetal1", 1436.52, 223.34], ["TopMetal1", 1496.52, 223.34], ["TopMetal1", 1556.52, 223.34],
    ["TopMetal1", 1616.52, 223.34], ["TopMetal1", 1676.52, 223.34], ["TopMetal1", 1736.52, 223.34], ["TopMetal1", 1796.52, 223.34],
    ["TopMetal1", 1856.52, 223.34], ["TopMetal1", 1916.52, 223.34], ["TopMetal1", 1976.52, 223.34], ["TopMetal1", 2036.52, 223.34],
    ["TopMetal1", 2096.52, 223.34], ["TopMetal1", 2156.52, 223.34], ["TopMetal1", 2216.52, 223.34], ["TopMetal1", 56.52, 23.34],
    ["TopMetal1", 116.52, 23.34], ["TopMetal1", 176.52, 23.34], ["TopMetal1", 236.52, 23.34], ["TopMetal1", 296.52, 23.34],
    ["TopMetal1", 356.52, 23.34], ["TopMetal1", 416.52, 23.34], ["TopMetal1", 476.52, 23.34], ["TopMetal1", 536.52, 23.34],
    ["TopMetal1", 596.52, 23.34], ["TopMetal1", 656.52, 23.34], ["TopMetal1", 716.52, 23.34], ["TopMetal1", 776.52, 23.34],
    ["TopMetal1", 836.52, 23.34], ["TopMetal1", 896.52, 23.34], ["TopMetal1", 956.52, 23.34], ["TopMetal1", 1016.52, 23.34],
    ["TopMetal1", 1076.52, 23.34], ["TopMetal1", 1136.52, 23.34], ["TopMetal1", 1196.52, 23.34], ["TopMetal1", 1256.52, 23.34],
    ["TopMetal1", 1316.52, 23.34], ["TopMetal1", 1376.52, 23.34], ["TopMetal1", 1436.52, 23.34], ["TopMetal1", 1496.52, 23.34],
    ["TopMetal1", 1556.52, 23.34], ["TopMetal1", 1616.52, 23.34], ["TopMetal1", 1676.52, 23.34], ["TopMetal1", 1736.52, 23.34],
    ["TopMetal1", 1796.52, 23.34], ["TopMetal1", 1856.52, 23.34], ["TopMetal1", 1916.52, 23.34], ["TopMetal1", 1976.52, 23.34],
    ["TopMetal1", 2036.52, 23.34], ["TopMetal1", 2096.52, 23.34], ["TopMetal1", 2156.52, 23.34], ["TopMetal1", 2216.52, 23.34]
]
sources.VSS = [
    ["TopMetal1", 26.52, 1323.34], ["TopMetal1", 86.52, 1323.34], ["TopMetal1", 146.52, 1323.34], ["TopMetal1", 206.52, 1323.34],
    ["TopMetal1", 266.52, 1323.34], ["TopMetal1", 326.52, 1323.34], ["TopMetal1", 386.52, 1323.34], ["TopMetal1", 446.52, 1323.34],
    ["TopMetal1", 506.52, 1323.34], ["TopMetal1", 566.52, 1323.34], ["TopMetal1", 626.52, 1323.34], ["TopMetal1", 686.52, 1323.34],
    ["TopMetal1", 746.52, 1323.34], ["TopMetal1", 806.52, 1323.34], ["TopMetal1", 866.52, 1323.34], ["TopMetal1", 926.52, 1323.34],
    ["TopMetal1", 986.52, 1323.34], ["TopMetal1", 1046.52, 1323.34], ["TopMetal1", 1106.52, 1323.34], ["TopMetal1", 1166.52, 1323.34],
    ["TopMetal1", 1226.52, 1323.34], ["TopMetal1", 1286.52, 1323.34], ["TopMetal1", 1346.52, 1323.34], ["TopMetal1", 1406.52, 1323.34],
    ["TopMetal1", 1466.52, 1323.34], ["TopMetal1", 1526.52, 1323.34], ["TopMetal1", 1586.52, 1323.34], ["TopMetal1", 1646.52, 1323.34],
    ["TopMetal1", 1706.52, 1323.34], ["TopMetal1", 1766.52, 1323.34], ["TopMetal1", 1826.52, 1323.34], ["TopMetal1", 1886.52, 1323.34],
    ["TopMetal1", 1946.52, 1323.34], ["TopMetal1", 2006.52, 1323.34], ["TopMetal1", 2066.52, 1323.34], ["TopMetal1", 2126.52, 1323.34],
    ["TopMetal1", 2186.52, 1323.34], ["TopMetal1", 2246.52, 1323.34], ["TopMetal1", 26.52, 1123.34], ["TopMetal1", 86.52, 1123.34],
    ["TopMetal1", 146.52, 1123.34], ["TopMetal1", 206.52, 1123.34], ["TopMetal1", 266.52, 1123.34], ["TopMetal1", 326.52, 1123.34],
    ["TopMetal1", 386.52, 1123.34], ["TopMetal1", 446.52, 1123.34], ["TopMetal1", 506.52, 1123.34], ["TopMetal1", 566.52, 1123.34],
    ["TopMetal1", 626.52, 1123.34], ["TopMetal1", 686.52, 1123.34], ["TopMetal1", 746.52, 1123.34], ["TopMetal1", 806.52, 1123.34],
    ["TopMetal1", 866.52, 1123.34], ["TopMetal1", 926.52, 1123.34], ["TopMetal1", 986.52, 1123.34], ["TopMetal1", 1046.52, 1123.34],
    ["TopMetal1", 1106.52, 1123.34], ["TopMetal1", 1166.52, 1123.34], ["TopMetal1", 1226.52, 1123.34], ["TopMetal1", 1286.52, 1123.34],
    ["TopMetal1", 1346.52, 1123.34], ["TopMetal1", 1406.52, 1123.34], ["TopMetal1", 1466.52, 1123.34], ["TopMetal1", 1526.52, 1123.34],
    ["TopMetal1", 1586.52, 1123.34], ["TopMetal1", 1646.52, 1123.34], ["TopMetal1", 1706.52, 1123.34], ["TopMetal1", 1766.52, 1123.34],
    ["TopMetal1", 1826.52, 1123.34], ["TopMetal1", 1886.52, 1123.34], ["TopMetal1", 1946.52, 1123.34], ["TopMetal1", 2006.52, 1123.34],
    ["TopMetal1", 2066.52, 1123.34], ["TopMetal1", 2126.52, 1123.34], ["TopMetal1", 2186.52, 1123.34], ["TopMetal1", 2246.52, 1123.34],
    ["TopMetal1", 26.52, 923.34], ["TopMetal1", 86.52, 923.34], ["TopMetal1", 146.52, 923.34], ["TopMetal1", 206.52, 923.34],
    ["TopMetal1", 266.52, 923.34], ["TopMetal1", 326.52, 923.34], ["TopMetal1", 386.52, 923.34], ["TopMetal1", 446.52, 923.34],
    ["TopMetal1", 506.52, 923.34], ["TopMetal1", 566.52, 923.34], ["TopMetal1", 626.52, 923.34], ["TopMetal1", 686.52, 923.34],
    ["TopMetal1", 746.52, 923.34], ["TopMetal1", 806.52, 923.34], ["TopMetal1", 866.52, 923.34], ["TopMetal1", 926.52, 923.34],
    ["TopMetal1", 986.52, 923.34], ["TopMetal1", 1046.52, 923.34], ["TopMetal1", 1106.52, 923.34], ["TopMetal1", 1166.52, 923.34],
    ["TopMetal1", 1226.52, 923.34], ["TopMetal1", 1286.52, 923.34], ["TopMetal1", 1346.52, 923.34], ["TopMetal1", 1406.52, 923.34],
    ["TopMetal1", 1466.52, 923.34], ["TopMetal1", 1526.52, 923.34], ["TopMetal1", 1586.52, 923.34], ["TopMetal1", 1646.52, 923.34],
    ["TopMetal1", 1706.52, 923.34], ["TopMetal1", 1766.52, 923.34], ["TopMetal1", 1826.52, 923.34], ["TopMetal1", 1886.52, 923.34],
    ["TopMetal1", 1946.52, 923.34], ["TopMetal1", 2006.52, 923.34], ["TopMetal1", 2066.52, 923.34], ["TopMetal1", 2126.52, 923.34],
    ["TopMetal1", 2186.52, 923.34], ["TopMetal1", 2246.52, 923.34], ["TopMetal1", 26.52, 723.34], ["TopMetal1", 86.52, 723.34],
    ["TopMetal1", 146.52, 723.34], ["TopMetal1", 206.52, 723.34], ["TopMetal1", 266.52, 723.34], ["TopMetal1", 326.52, 723.34],
    ["TopMetal1", 386.52, 723.34], ["TopMetal1", 446.52, 723.34], ["TopMetal1", 506.52, 723.34], ["TopMetal1", 566.52, 723.34],
    ["TopMetal1", 626.52, 723.34], ["TopMetal1", 686.52, 723.34], ["TopMetal1", 746.52, 723.34], ["TopMetal1", 806.52, 723.34],
    ["TopMetal1", 866.52, 723.34], ["TopMetal1", 926.52, 723.34], ["TopMetal1", 986.52, 723.34], ["TopMetal1", 1046.52, 723.34],
    ["TopMetal1", 1106.52, 723.34], ["TopMetal1", 1166.52, 723.34], ["TopMetal1", 1226.52, 723.34], ["TopMetal1", 1286.52, 723.34],
    ["TopMetal1", 1346.52, 723.34], ["TopMetal1", 1406.52, 723.34], ["TopMetal1", 1466.52, 723.34], ["TopMetal1", 1526.52, 723.34],
    ["TopMetal1", 1586.52, 723.34], ["TopMetal1", 1646.52, 723.34], ["TopMetal1", 1706.52, 723.34], ["TopMetal1", 1766.52, 723.34],
    ["TopMetal1", 1826.52, 723.34], ["TopMetal1", 1886.52, 723.34], ["TopMetal1", 1946.52, 723.34], ["TopMetal1", 2006.52, 723.34],
    ["TopMetal1", 2066.52, 723.34], ["TopMetal1", 2126.52, 723.34], ["TopMetal1", 2186.52, 723.34], ["TopMetal1", 2246.52, 723.34],
    ["TopMetal1", 26.52, 523.34], ["TopMetal1", 86.52, 523.34], ["TopMetal1", 146.52, 523.34], ["TopMetal1", 206.52, 523.34],
    ["TopMetal1", 266.52, 523.34], ["TopMetal1", 326.52, 523.34], ["TopMetal1", 386.52, 523.34], ["TopMetal1", 446.52, 523.34],
    ["TopMetal1", 506.52, 523.34], ["TopMetal1", 566.52, 523.34], ["TopMetal1", 626.52, 523.34], ["TopMetal1", 686.52, 523.34],
    ["TopMetal1", 746.52, 523.34], ["TopMetal1", 806.52, 523.34], ["TopMetal1", 866.52, 523.34], ["TopMetal1", 926.52, 523.34],
    ["TopMetal1", 986.52, 523.34], ["TopMetal1", 1046.52, 523.34], ["TopMetal1", 1106.52, 523.34], ["TopMetal1", 1166.52, 523.34],
    ["TopMetal1", 1226.52, 523.34], ["TopMetal1", 1286.52, 523.34], ["TopMetal1", 1346.52, 523.34], ["TopMetal1", 1406.52, 523.34],
    ["TopMetal1", 1466.52, 523.34], ["TopMetal1", 1526.52, 523.34], ["TopMetal1", 1586.52, 523.34], ["TopMetal1", 1646.52, 523.34],
    ["TopMetal1", 1706.52, 523.34], ["TopMetal1", 1766.52, 523.34], ["TopMetal1", 1826.52, 523.34], ["TopMetal1", 1886.52, 523.34],
    ["TopMetal1", 1946.52, 523.34], ["TopMetal1", 2006.52, 523.34], ["TopMetal1", 2066.52, 523.34], ["TopMetal1", 2126.52, 523.34],
    ["TopMetal1", 2186.52, 523.34], ["TopMetal1", 2246.52, 523.34], ["TopMetal1", 26.52, 323.34], ["TopMetal1", 86.52, 323.34],
    ["TopMetal1", 146.52, 323.34], ["TopMetal1", 206.52, 323.34], ["TopMetal1", 266.52, 323.34], ["TopMetal1", 326.52, 323.34],
    ["TopMetal1", 386.52, 323.34], ["TopMetal1", 446.52, 323.34], ["TopMetal1", 506.52, 323.34], ["TopMetal1", 566.52, 323.34],
    ["TopMetal1", 626.52, 323.34], ["TopMetal1", 686.52, 323.34], ["TopMetal1", 746.52, 323.34], ["TopMetal1", 806.52, 323.34],
    ["TopMetal1", 866.52, 323.34], ["TopMetal1", 926.52, 323.34], ["TopMetal1", 986.52, 323.34], ["TopMetal1", 1046.52, 323.34],
    ["TopMetal1", 1106.52, 323.34], ["TopMetal1", 1166.52, 323.34], ["TopMetal1", 1226.52, 323.34], ["TopMetal1", 1286.52, 323.34],
    ["TopMetal1", 1346.52, 323.34], ["TopMetal1", 1406.52, 323.34], ["TopMetal1", 1466.52, 323.34], ["TopMetal1", 1526.52, 323.34],
    ["TopMetal1", 1586.52, 323.34], ["TopMetal1", 1646.52, 323.34], ["TopMetal1", 1706.52, 323.34], ["TopMetal1", 1766.52, 323.34],
    ["TopMetal1", 1826.52, 323.34], ["TopMetal1", 1886.52, 323.34], ["TopMetal1", 1946.52, 323.34], ["TopMetal1", 2006.52, 323.34],
    ["TopMetal1", 2066.52, 323.34], ["TopMetal1", 2126.52, 323.34], ["TopMetal1", 2186.52, 323.34], ["TopMetal1", 2246.52, 323.34],
    ["TopMetal1", 26.52, 123.34], ["TopMetal1", 86.52, 123.34], ["TopMetal1", 146.52, 123.34], ["TopMetal1", 206.52, 123.34],
    ["TopMetal1", 266.52, 123.34], ["TopMetal1", 326.52, 123.34], ["TopMetal1", 386.52, 123.34], ["TopMetal1", 446.52, 123.34],
    ["TopMetal1", 506.52, 123.34], ["TopMetal1", 566.52, 123.34], ["TopMetal1", 626.52, 123.34], ["TopMetal1", 686.52, 123.34],
    ["TopMetal1", 746.52, 123.34], ["TopMetal1", 806.52, 123.34], ["TopMetal1", 866.52, 123.34], ["TopMetal1", 926.52, 123.34],
    ["TopMetal1", 986.52, 123.34], ["TopMetal1", 1046.52, 123.34], ["TopMetal1", 1106.52, 123.34], ["TopMetal1", 1166.52, 123.34],
    ["TopMetal1", 1226.52, 123.34], ["TopMetal1", 1286.52, 123.34], ["TopMetal1", 1346.52, 123.34], ["TopMetal1", 1406.52, 123.34],
    ["TopMetal1", 1466.52, 123.34], ["TopMetal1", 1526.52, 123.34], ["TopMetal1", 1586.52, 123.34], ["TopMetal1", 1646.52, 123.34],
    ["TopMetal1", 1706.52, 123.34], ["TopMetal1", 1766.52, 123.34], ["TopMetal1", 1826.52, 123.34], ["TopMetal1", 1886.52, 123.34],
    ["TopMetal1", 1946.52, 123.34], ["TopMetal1", 2006.52, 123.34], ["TopMetal1", 2066.52, 123.34], ["TopMetal1", 2126.52, 123.34],
    ["TopMetal1", 2186.52, 123.34], ["TopMetal1", 2246.52, 123.34]
]
