# Feed points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps, taken as VDD
# and VSS straps alternating every 100 um from the north edge (VDD 100 um below it). Written by
# scripts/power_sources.py from the routed DEF: run 'make power_sources' after the outline changes.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 56.52, 1480.04], ["TopMetal1", 116.52, 1480.04], ["TopMetal1", 176.52, 1480.04], ["TopMetal1", 236.52, 1480.04],
    ["TopMetal1", 296.52, 1480.04], ["TopMetal1", 356.52, 1480.04], ["TopMetal1", 416.52, 1480.04], ["TopMetal1", 476.52, 1480.04],
    ["TopMetal1", 536.52, 1480.04], ["TopMetal1", 596.52, 1480.04], ["TopMetal1", 656.52, 1480.04], ["TopMetal1", 716.52, 1480.04],
    ["TopMetal1", 776.52, 1480.04], ["TopMetal1", 836.52, 1480.04], ["TopMetal1", 896.52, 1480.04], ["TopMetal1", 956.52, 1480.04],
    ["TopMetal1", 1016.52, 1480.04], ["TopMetal1", 1076.52, 1480.04], ["TopMetal1", 1136.52, 1480.04], ["TopMetal1", 1196.52, 1480.04],
    ["TopMetal1", 1256.52, 1480.04], ["TopMetal1", 1316.52, 1480.04], ["TopMetal1", 1376.52, 1480.04], ["TopMetal1", 1436.52, 1480.04],
    ["TopMetal1", 1496.52, 1480.04], ["TopMetal1", 1556.52, 1480.04], ["TopMetal1", 1616.52, 1480.04], ["TopMetal1", 1676.52, 1480.04],
    ["TopMetal1", 1736.52, 1480.04], ["TopMetal1", 1796.52, 1480.04], ["TopMetal1", 1856.52, 1480.04], ["TopMetal1", 1916.52, 1480.04],
    ["TopMetal1", 1976.52, 1480.04], ["TopMetal1", 2036.52, 1480.04], ["TopMetal1", 2096.52, 1480.04], ["TopMetal1", 2156.52, 1480.04],
    ["TopMetal1", 2216.52, 1480.04], ["TopMetal1", 2276.52, 1480.04], ["TopMetal1", 2336.52, 1480.04], ["TopMetal1", 2396.52, 1480.04],
    ["TopMetal1", 2456.52, 1480.04], ["TopMetal1", 56.52, 1280.04], ["TopMetal1", 116.52, 1280.04], ["TopMetal1", 176.52, 1280.04],
    ["TopMetal1", 236.52, 1280.04], ["TopMetal1", 296.52, 1280.04], ["TopMetal1", 356.52, 1280.04], ["TopMetal1", 416.52, 1280.04],
    ["TopMetal1", 476.52, 1280.04], ["TopMetal1", 536.52, 1280.04], ["TopMetal1", 596.52, 1280.04], ["TopMetal1", 656.52, 1280.04],
    ["TopMetal1", 716.52, 1280.04], ["TopMetal1", 776.52, 1280.04], ["TopMetal1", 836.52, 1280.04], ["TopMetal1", 896.52, 1280.04],
    ["TopMetal1", 956.52, 1280.04], ["TopMetal1", 1016.52, 1280.04], ["TopMetal1", 1076.52, 1280.04], ["TopMetal1", 1136.52, 1280.04],
    ["TopMetal1", 1196.52, 1280.04], ["TopMetal1", 1256.52, 1280.04], ["TopMetal1", 1316.52, 1280.04], ["TopMetal1", 1376.52, 1280.04],
    ["TopMetal1", 1436.52, 1280.04], ["TopMetal1", 1496.52, 1280.04], ["TopMetal1", 1556.52, 1280.04], ["TopMetal1", 1616.52, 1280.04],
    ["TopMetal1", 1676.52, 1280.04], ["TopMetal1", 1736.52, 1280.04], ["TopMetal1", 1796.52, 1280.04], ["TopMetal1", 1856.52, 1280.04],
    ["TopMetal1", 1916.52, 1280.04], ["TopMetal1", 1976.52, 1280.04], ["TopMetal1", 2036.52, 1280.04], ["TopMetal1", 2096.52, 1280.04],
    ["TopMetal1", 2156.52, 1280.04], ["TopMetal1", 2216.52, 1280.04], ["TopMetal1", 2276.52, 1280.04], ["TopMetal1", 2336.52, 1280.04],
    ["TopMetal1", 2396.52, 1280.04], ["TopMetal1", 2456.52, 1280.04], ["TopMetal1", 56.52, 1080.04], ["TopMetal1", 116.52, 1080.04],
    ["TopMetal1", 176.52, 1080.04], ["TopMetal1", 236.52, 1080.04], ["TopMetal1", 296.52, 1080.04], ["TopMetal1", 356.52, 1080.04],
    ["TopMetal1", 416.52, 1080.04], ["TopMetal1", 476.52, 1080.04], ["TopMetal1", 536.52, 1080.04], ["TopMetal1", 596.52, 1080.04],
    ["TopMetal1", 656.52, 1080.04], ["TopMetal1", 716.52, 1080.04], ["TopMetal1", 776.52, 1080.04], ["TopMetal1", 836.52, 1080.04],
    ["TopMetal1", 896.52, 1080.04], ["TopMetal1", 956.52, 1080.04], ["TopMetal1", 1016.52, 1080.04], ["TopMetal1", 1076.52, 1080.04],
    ["TopMetal1", 1136.52, 1080.04], ["TopMetal1", 1196.52, 1080.04], ["TopMetal1", 1256.52, 1080.04], ["TopMetal1", 1316.52, 1080.04],
    ["TopMetal1", 1376.52, 1080.04], ["TopMetal1", 1436.52, 1080.04], ["TopMetal1", 1496.52, 1080.04], ["TopMetal1", 1556.52, 1080.04],
    ["TopMetal1", 1616.52, 1080.04], ["TopMetal1", 1676.52, 1080.04], ["TopMetal1", 1736.52, 1080.04], ["TopMetal1", 1796.52, 1080.04],
    ["TopMetal1", 1856.52, 1080.04], ["TopMetal1", 1916.52, 1080.04], ["TopMetal1", 1976.52, 1080.04], ["TopMetal1", 2036.52, 1080.04],
    ["TopMetal1", 2096.52, 1080.04], ["TopMetal1", 2156.52, 1080.04], ["TopMetal1", 2216.52, 1080.04], ["TopMetal1", 2276.52, 1080.04],
    ["TopMetal1", 2336.52, 1080.04], ["TopMetal1", 2396.52, 1080.04], ["TopMetal1", 2456.52, 1080.04], ["TopMetal1", 56.52, 880.04],
    ["TopMetal1", 116.52, 880.04], ["TopMetal1", 176.52, 880.04], ["TopMetal1", 236.52, 880.04], ["TopMetal1", 296.52, 880.04],
    ["TopMetal1", 356.52, 880.04], ["TopMetal1", 416.52, 880.04], ["TopMetal1", 476.52, 880.04], ["TopMetal1", 536.52, 880.04],
    ["TopMetal1", 596.52, 880.04], ["TopMetal1", 656.52, 880.04], ["TopMetal1", 716.52, 880.04], ["TopMetal1", 776.52, 880.04],
    ["TopMetal1", 836.52, 880.04], ["TopMetal1", 896.52, 880.04], ["TopMetal1", 956.52, 880.04], ["TopMetal1", 1016.52, 880.04],
    ["TopMetal1", 1076.52, 880.04], ["TopMetal1", 1136.52, 880.04], ["TopMetal1", 1196.52, 880.04], ["TopMetal1", 1256.52, 880.04],
    ["TopMetal1", 1316.52, 880.04], ["TopMetal1", 1376.52, 880.04], ["TopMetal1", 1436.52, 880.04], ["TopMetal1", 1496.52, 880.04],
    ["TopMetal1", 1556.52, 880.04], ["TopMetal1", 1616.52, 880.04], ["TopMetal1", 1676.52, 880.04], ["TopMetal1", 1736.52, 880.04],
    ["TopMetal1", 1796.52, 880.04], ["TopMetal1", 1856.52, 880.04], ["TopMetal1", 1916.52, 880.04], ["TopMetal1", 1976.52, 880.04],
    ["TopMetal1", 2036.52, 880.04], ["TopMetal1", 2096.52, 880.04], ["TopMetal1", 2156.52, 880.04], ["TopMetal1", 2216.52, 880.04],
    ["TopMetal1", 2276.52, 880.04], ["TopMetal1", 2336.52, 880.04], ["TopMetal1", 2396.52, 880.04], ["TopMetal1", 2456.52, 880.04],
    ["TopMetal1", 56.52, 680.04], ["TopMetal1", 116.52, 680.04], ["TopMetal1", 176.52, 680.04], ["TopMetal1", 236.52, 680.04],
    ["TopMetal1", 296.52, 680.04], ["TopMetal1", 356.52, 680.04], ["TopMetal1", 416.52, 680.04], ["TopMetal1", 476.52, 680.04],
    ["TopMetal1", 536.52, 680.04], ["TopMetal1", 596.52, 680.04], ["TopMetal1", 656.52, 680.04], ["TopMetal1", 716.52, 680.04],
    ["TopMetal1", 776.52, 680.04], ["TopMetal1", 836.52, 680.04], ["TopMetal1", 896.52, 680.04], ["TopMetal1", 956.52, 680.04],
    ["TopMetal1", 1016.52, 680.04], ["TopMetal1", 1076.52, 680.04], ["TopMetal1", 1136.52, 680.04], ["TopMetal1", 1196.52, 680.04],
    ["TopMetal1", 1256.52, 680.04], ["TopMetal1", 1316.52, 680.04], ["TopMetal1", 1376.52, 680.04], ["TopMetal1", 1436.52, 680.04],
    ["TopMetal1", 1496.52, 680.04], ["TopMetal1", 1556.52, 680.04], ["TopMetal1", 1616.52, 680.04], ["TopMetal1", 1676.52, 680.04],
    ["TopMetal1", 1736.52, 680.04], ["TopMetal1", 1796.52, 680.04], ["TopMetal1", 1856.52, 680.04], ["TopMetal1", 1916.52, 680.04],
    ["TopMetal1", 1976.52, 680.04], ["TopMetal1", 2036.52, 680.04], ["TopMetal1", 2096.52, 680.04], ["TopMetal1", 2156.52, 680.04],
    ["TopMetal1", 2216.52, 680.04], ["TopMetal1", 2276.52, 680.04], ["TopMetal1", 2336.52, 680.04], ["TopMetal1", 2396.52, 680.04],
    ["TopMetal1", 2456.52, 680.04], ["TopMetal1", 56.52, 480.04], ["TopMetal1", 116.52, 480.04], ["TopMetal1", 176.52, 480.04],
    ["TopMetal1", 236.52, 480.04], ["TopMetal1", 296.52, 480.04], ["TopMetal1", 356.52, 480.04], ["TopMetal1", 416.52, 480.04],
    ["TopMetal1", 476.52, 480.04], ["TopMetal1", 536.52, 480.04], ["TopMetal1", 596.52, 480.04], ["TopMetal1", 656.52, 480.04],
    ["TopMetal1", 716.52, 480.04], ["TopMetal1", 776.52, 480.04], ["TopMetal1", 836.52, 480.04], ["TopMetal1", 896.52, 480.04],
    ["TopMetal1", 956.52, 480.04], ["TopMetal1", 1016.52, 480.04], ["TopMetal1", 1076.52, 480.04], ["TopMetal1", 1136.52, 480.04],
    ["TopMetal1", 1196.52, 480.04], ["TopMetal1", 1256.52, 480.04], ["TopMetal1", 1316.52, 480.04], ["TopMetal1", 1376.52, 480.04],
    ["TopMetal1", 1436.52, 480.04], ["TopMetal1", 1496.52, 480.04], ["TopMetal1", 1556.52, 480.04], ["TopMetal1", 1616.52, 480.04],
    ["TopMetal1", 1676.52, 480.04], ["TopMetal1", 1736.52, 480.04], ["TopMetal1", 1796.52, 480.04], ["TopMetal1", 1856.52, 480.04],
    ["TopMetal1", 1916.52, 480.04], ["TopMetal1", 1976.52, 480.04], ["TopMetal1", 2036.52, 480.04], ["TopMetal1", 2096.52, 480.04],
    ["TopMetal1", 2156.52, 480.04], ["TopMetal1", 2216.52, 480.04], ["TopMetal1", 2276.52, 480.04], ["TopMetal1", 2336.52, 480.04],
    ["TopMetal1", 2396.52, 480.04], ["TopMetal1", 2456.52, 480.04], ["TopMetal1", 56.52, 280.04], ["TopMetal1", 116.52, 280.04],
    ["TopMetal1", 176.52, 280.04], ["TopMetal1", 236.52, 280.04], ["TopMetal1", 296.52, 280.04], ["TopMetal1", 356.52, 280.04],
    ["TopMetal1", 416.52, 280.04], ["TopMetal1", 476.52, 280.04], ["TopMetal1", 536.52, 280.04], ["TopMetal1", 596.52, 280.04],
    ["TopMetal1", 656.52, 280.04], ["TopMetal1", 716.52, 280.04], ["TopMetal1", 776.52, 280.04], ["TopMetal1", 836.52, 280.04],
    ["TopMetal1", 896.52, 280.04], ["TopMetal1", 956.52, 280.04], ["TopMetal1", 1016.52, 280.04], ["TopMetal1", 1076.52, 280.04],
    ["TopMetal1", 1136.52, 280.04], ["TopMetal1", 1196.52, 280.04], ["TopMetal1", 1256.52, 280.04], ["TopMetal1", 1316.52, 280.04],
    ["TopMetal1", 1376.52, 280.04], ["TopMetal1", 1436.52, 280.04], ["TopMetal1", 1496.52, 280.04], ["TopMetal1", 1556.52, 280.04],
    ["TopMetal1", 1616.52, 280.04], ["TopMetal1", 1676.52, 280.04], ["TopMetal1", 1736.52, 280.04], ["TopMetal1", 1796.52, 280.04],
    ["TopMetal1", 1856.52, 280.04], ["TopMetal1", 1916.52, 280.04], ["TopMetal1", 1976.52, 280.04], ["TopMetal1", 2036.52, 280.04],
    ["TopMetal1", 2096.52, 280.04], ["TopMetal1", 2156.52, 280.04], ["TopMetal1", 2216.52, 280.04], ["TopMetal1", 2276.52, 280.04],
    ["TopMetal1", 2336.52, 280.04], ["TopMetal1", 2396.52, 280.04], ["TopMetal1", 2456.52, 280.04], ["TopMetal1", 56.52, 80.04],
    ["TopMetal1", 116.52, 80.04], ["TopMetal1", 176.52, 80.04], ["TopMetal1", 236.52, 80.04], ["TopMetal1", 296.52, 80.04],
    ["TopMetal1", 356.52, 80.04], ["TopMetal1", 416.52, 80.04], ["TopMetal1", 476.52, 80.04], ["TopMetal1", 536.52, 80.04],
    ["TopMetal1", 596.52, 80.04], ["TopMetal1", 656.52, 80.04], ["TopMetal1", 716.52, 80.04], ["TopMetal1", 776.52, 80.04],
    ["TopMetal1", 836.52, 80.04], ["TopMetal1", 896.52, 80.04], ["TopMetal1", 956.52, 80.04], ["TopMetal1", 1016.52, 80.04],
    ["TopMetal1", 1076.52, 80.04], ["TopMetal1", 1136.52, 80.04], ["TopMetal1", 1196.52, 80.04], ["TopMetal1", 1256.52, 80.04],
    ["TopMetal1", 1316.52, 80.04], ["TopMetal1", 1376.52, 80.04], ["TopMetal1", 1436.52, 80.04], ["TopMetal1", 1496.52, 80.04],
    ["TopMetal1", 1556.52, 80.04], ["TopMetal1", 1616.52, 80.04], ["TopMetal1", 1676.52, 80.04], ["TopMetal1", 1736.52, 80.04],
    ["TopMetal1", 1796.52, 80.04], ["TopMetal1", 1856.52, 80.04], ["TopMetal1", 1916.52, 80.04], ["TopMetal1", 1976.52, 80.04],
    ["TopMetal1", 2036.52, 80.04], ["TopMetal1", 2096.52, 80.04], ["TopMetal1", 2156.52, 80.04], ["TopMetal1", 2216.52, 80.04],
    ["TopMetal1", 2276.52, 80.04], ["TopMetal1", 2336.52, 80.04], ["TopMetal1", 2396.52, 80.04], ["TopMetal1", 2456.52, 80.04]
]
sources.VSS = [
    ["TopMetal1", 26.52, 1380.04], ["TopMetal1", 86.52, 1380.04], ["TopMetal1", 146.52, 1380.04], ["TopMetal1", 206.52, 1380.04],
    ["TopMetal1", 266.52, 1380.04], ["TopMetal1", 326.52, 1380.04], ["TopMetal1", 386.52, 1380.04], ["TopMetal1", 446.52, 1380.04],
    ["TopMetal1", 506.52, 1380.04], ["TopMetal1", 566.52, 1380.04], ["TopMetal1", 626.52, 1380.04], ["TopMetal1", 686.52, 1380.04],
    ["TopMetal1", 746.52, 1380.04], ["TopMetal1", 806.52, 1380.04], ["TopMetal1", 866.52, 1380.04], ["TopMetal1", 926.52, 1380.04],
    ["TopMetal1", 986.52, 1380.04], ["TopMetal1", 1046.52, 1380.04], ["TopMetal1", 1106.52, 1380.04], ["TopMetal1", 1166.52, 1380.04],
    ["TopMetal1", 1226.52, 1380.04], ["TopMetal1", 1286.52, 1380.04], ["TopMetal1", 1346.52, 1380.04], ["TopMetal1", 1406.52, 1380.04],
    ["TopMetal1", 1466.52, 1380.04], ["TopMetal1", 1526.52, 1380.04], ["TopMetal1", 1586.52, 1380.04], ["TopMetal1", 1646.52, 1380.04],
    ["TopMetal1", 1706.52, 1380.04], ["TopMetal1", 1766.52, 1380.04], ["TopMetal1", 1826.52, 1380.04], ["TopMetal1", 1886.52, 1380.04],
    ["TopMetal1", 1946.52, 1380.04], ["TopMetal1", 2006.52, 1380.04], ["TopMetal1", 2066.52, 1380.04], ["TopMetal1", 2126.52, 1380.04],
    ["TopMetal1", 2186.52, 1380.04], ["TopMetal1", 2246.52, 1380.04], ["TopMetal1", 2306.52, 1380.04], ["TopMetal1", 2366.52, 1380.04],
    ["TopMetal1", 2426.52, 1380.04], ["TopMetal1", 26.52, 1180.04], ["TopMetal1", 86.52, 1180.04], ["TopMetal1", 146.52, 1180.04],
    ["TopMetal1", 206.52, 1180.04], ["TopMetal1", 266.52, 1180.04], ["TopMetal1", 326.52, 1180.04], ["TopMetal1", 386.52, 1180.04],
    ["TopMetal1", 446.52, 1180.04], ["TopMetal1", 506.52, 1180.04], ["TopMetal1", 566.52, 1180.04], ["TopMetal1", 626.52, 1180.04],
    ["TopMetal1", 686.52, 1180.04], ["TopMetal1", 746.52, 1180.04], ["TopMetal1", 806.52, 1180.04], ["TopMetal1", 866.52, 1180.04],
    ["TopMetal1", 926.52, 1180.04], ["TopMetal1", 986.52, 1180.04], ["TopMetal1", 1046.52, 1180.04], ["TopMetal1", 1106.52, 1180.04],
    ["TopMetal1", 1166.52, 1180.04], ["TopMetal1", 1226.52, 1180.04], ["TopMetal1", 1286.52, 1180.04], ["TopMetal1", 1346.52, 1180.04],
    ["TopMetal1", 1406.52, 1180.04], ["TopMetal1", 1466.52, 1180.04], ["TopMetal1", 1526.52, 1180.04], ["TopMetal1", 1586.52, 1180.04],
    ["TopMetal1", 1646.52, 1180.04], ["TopMetal1", 1706.52, 1180.04], ["TopMetal1", 1766.52, 1180.04], ["TopMetal1", 1826.52, 1180.04],
    ["TopMetal1", 1886.52, 1180.04], ["TopMetal1", 1946.52, 1180.04], ["TopMetal1", 2006.52, 1180.04], ["TopMetal1", 2066.52, 1180.04],
    ["TopMetal1", 2126.52, 1180.04], ["TopMetal1", 2186.52, 1180.04], ["TopMetal1", 2246.52, 1180.04], ["TopMetal1", 2306.52, 1180.04],
    ["TopMetal1", 2366.52, 1180.04], ["TopMetal1", 2426.52, 1180.04], ["TopMetal1", 26.52, 980.04], ["TopMetal1", 86.52, 980.04],
    ["TopMetal1", 146.52, 980.04], ["TopMetal1", 206.52, 980.04], ["TopMetal1", 266.52, 980.04], ["TopMetal1", 326.52, 980.04],
    ["TopMetal1", 386.52, 980.04], ["TopMetal1", 446.52, 980.04], ["TopMetal1", 506.52, 980.04], ["TopMetal1", 566.52, 980.04],
    ["TopMetal1", 626.52, 980.04], ["TopMetal1", 686.52, 980.04], ["TopMetal1", 746.52, 980.04], ["TopMetal1", 806.52, 980.04],
    ["TopMetal1", 866.52, 980.04], ["TopMetal1", 926.52, 980.04], ["TopMetal1", 986.52, 980.04], ["TopMetal1", 1046.52, 980.04],
    ["TopMetal1", 1106.52, 980.04], ["TopMetal1", 1166.52, 980.04], ["TopMetal1", 1226.52, 980.04], ["TopMetal1", 1286.52, 980.04],
    ["TopMetal1", 1346.52, 980.04], ["TopMetal1", 1406.52, 980.04], ["TopMetal1", 1466.52, 980.04], ["TopMetal1", 1526.52, 980.04],
    ["TopMetal1", 1586.52, 980.04], ["TopMetal1", 1646.52, 980.04], ["TopMetal1", 1706.52, 980.04], ["TopMetal1", 1766.52, 980.04],
    ["TopMetal1", 1826.52, 980.04], ["TopMetal1", 1886.52, 980.04], ["TopMetal1", 1946.52, 980.04], ["TopMetal1", 2006.52, 980.04],
    ["TopMetal1", 2066.52, 980.04], ["TopMetal1", 2126.52, 980.04], ["TopMetal1", 2186.52, 980.04], ["TopMetal1", 2246.52, 980.04],
    ["TopMetal1", 2306.52, 980.04], ["TopMetal1", 2366.52, 980.04], ["TopMetal1", 2426.52, 980.04], ["TopMetal1", 26.52, 780.04],
    ["TopMetal1", 86.52, 780.04], ["TopMetal1", 146.52, 780.04], ["TopMetal1", 206.52, 780.04], ["TopMetal1", 266.52, 780.04],
    ["TopMetal1", 326.52, 780.04], ["TopMetal1", 386.52, 780.04], ["TopMetal1", 446.52, 780.04], ["TopMetal1", 506.52, 780.04],
    ["TopMetal1", 566.52, 780.04], ["TopMetal1", 626.52, 780.04], ["TopMetal1", 686.52, 780.04], ["TopMetal1", 746.52, 780.04],
    ["TopMetal1", 806.52, 780.04], ["TopMetal1", 866.52, 780.04], ["TopMetal1", 926.52, 780.04], ["TopMetal1", 986.52, 780.04],
    ["TopMetal1", 1046.52, 780.04], ["TopMetal1", 1106.52, 780.04], ["TopMetal1", 1166.52, 780.04], ["TopMetal1", 1226.52, 780.04],
    ["TopMetal1", 1286.52, 780.04], ["TopMetal1", 1346.52, 780.04], ["TopMetal1", 1406.52, 780.04], ["TopMetal1", 1466.52, 780.04],
    ["TopMetal1", 1526.52, 780.04], ["TopMetal1", 1586.52, 780.04], ["TopMetal1", 1646.52, 780.04], ["TopMetal1", 1706.52, 780.04],
    ["TopMetal1", 1766.52, 780.04], ["TopMetal1", 1826.52, 780.04], ["TopMetal1", 1886.52, 780.04], ["TopMetal1", 1946.52, 780.04],
    ["TopMetal1", 2006.52, 780.04], ["TopMetal1", 2066.52, 780.04], ["TopMetal1", 2126.52, 780.04], ["TopMetal1", 2186.52, 780.04],
    ["TopMetal1", 2246.52, 780.04], ["TopMetal1", 2306.52, 780.04], ["TopMetal1", 2366.52, 780.04], ["TopMetal1", 2426.52, 780.04],
    ["TopMetal1", 26.52, 580.04], ["TopMetal1", 86.52, 580.04], ["TopMetal1", 146.52, 580.04], ["TopMetal1", 206.52, 580.04],
    ["TopMetal1", 266.52, 580.04], ["TopMetal1", 326.52, 580.04], ["TopMetal1", 386.52, 580.04], ["TopMetal1", 446.52, 580.04],
    ["TopMetal1", 506.52, 580.04], ["TopMetal1", 566.52, 580.04], ["TopMetal1", 626.52, 580.04], ["TopMetal1", 686.52, 580.04],
    ["TopMetal1", 746.52, 580.04], ["TopMetal1", 806.52, 580.04], ["TopMetal1", 866.52, 580.04], ["TopMetal1", 926.52, 580.04],
    ["TopMetal1", 986.52, 580.04], ["TopMetal1", 1046.52, 580.04], ["TopMetal1", 1106.52, 580.04], ["TopMetal1", 1166.52, 580.04],
    ["TopMetal1", 1226.52, 580.04], ["TopMetal1", 1286.52, 580.04], ["TopMetal1", 1346.52, 580.04], ["TopMetal1", 1406.52, 580.04],
    ["TopMetal1", 1466.52, 580.04], ["TopMetal1", 1526.52, 580.04], ["TopMetal1", 1586.52, 580.04], ["TopMetal1", 1646.52, 580.04],
    ["TopMetal1", 1706.52, 580.04], ["TopMetal1", 1766.52, 580.04], ["TopMetal1", 1826.52, 580.04], ["TopMetal1", 1886.52, 580.04],
    ["TopMetal1", 1946.52, 580.04], ["TopMetal1", 2006.52, 580.04], ["TopMetal1", 2066.52, 580.04], ["TopMetal1", 2126.52, 580.04],
    ["TopMetal1", 2186.52, 580.04], ["TopMetal1", 2246.52, 580.04], ["TopMetal1", 2306.52, 580.04], ["TopMetal1", 2366.52, 580.04],
    ["TopMetal1", 2426.52, 580.04], ["TopMetal1", 26.52, 380.04], ["TopMetal1", 86.52, 380.04], ["TopMetal1", 146.52, 380.04],
    ["TopMetal1", 206.52, 380.04], ["TopMetal1", 266.52, 380.04], ["TopMetal1", 326.52, 380.04], ["TopMetal1", 386.52, 380.04],
    ["TopMetal1", 446.52, 380.04], ["TopMetal1", 506.52, 380.04], ["TopMetal1", 566.52, 380.04], ["TopMetal1", 626.52, 380.04],
    ["TopMetal1", 686.52, 380.04], ["TopMetal1", 746.52, 380.04], ["TopMetal1", 806.52, 380.04], ["TopMetal1", 866.52, 380.04],
    ["TopMetal1", 926.52, 380.04], ["TopMetal1", 986.52, 380.04], ["TopMetal1", 1046.52, 380.04], ["TopMetal1", 1106.52, 380.04],
    ["TopMetal1", 1166.52, 380.04], ["TopMetal1", 1226.52, 380.04], ["TopMetal1", 1286.52, 380.04], ["TopMetal1", 1346.52, 380.04],
    ["TopMetal1", 1406.52, 380.04], ["TopMetal1", 1466.52, 380.04], ["TopMetal1", 1526.52, 380.04], ["TopMetal1", 1586.52, 380.04],
    ["TopMetal1", 1646.52, 380.04], ["TopMetal1", 1706.52, 380.04], ["TopMetal1", 1766.52, 380.04], ["TopMetal1", 1826.52, 380.04],
    ["TopMetal1", 1886.52, 380.04], ["TopMetal1", 1946.52, 380.04], ["TopMetal1", 2006.52, 380.04], ["TopMetal1", 2066.52, 380.04],
    ["TopMetal1", 2126.52, 380.04], ["TopMetal1", 2186.52, 380.04], ["TopMetal1", 2246.52, 380.04], ["TopMetal1", 2306.52, 380.04],
    ["TopMetal1", 2366.52, 380.04], ["TopMetal1", 2426.52, 380.04], ["TopMetal1", 26.52, 180.04], ["TopMetal1", 86.52, 180.04],
    ["TopMetal1", 146.52, 180.04], ["TopMetal1", 206.52, 180.04], ["TopMetal1", 266.52, 180.04], ["TopMetal1", 326.52, 180.04],
    ["TopMetal1", 386.52, 180.04], ["TopMetal1", 446.52, 180.04], ["TopMetal1", 506.52, 180.04], ["TopMetal1", 566.52, 180.04],
    ["TopMetal1", 626.52, 180.04], ["TopMetal1", 686.52, 180.04], ["TopMetal1", 746.52, 180.04], ["TopMetal1", 806.52, 180.04],
    ["TopMetal1", 866.52, 180.04], ["TopMetal1", 926.52, 180.04], ["TopMetal1", 986.52, 180.04], ["TopMetal1", 1046.52, 180.04],
    ["TopMetal1", 1106.52, 180.04], ["TopMetal1", 1166.52, 180.04], ["TopMetal1", 1226.52, 180.04], ["TopMetal1", 1286.52, 180.04],
    ["TopMetal1", 1346.52, 180.04], ["TopMetal1", 1406.52, 180.04], ["TopMetal1", 1466.52, 180.04], ["TopMetal1", 1526.52, 180.04],
    ["TopMetal1", 1586.52, 180.04], ["TopMetal1", 1646.52, 180.04], ["TopMetal1", 1706.52, 180.04], ["TopMetal1", 1766.52, 180.04],
    ["TopMetal1", 1826.52, 180.04], ["TopMetal1", 1886.52, 180.04], ["TopMetal1", 1946.52, 180.04], ["TopMetal1", 2006.52, 180.04],
    ["TopMetal1", 2066.52, 180.04], ["TopMetal1", 2126.52, 180.04], ["TopMetal1", 2186.52, 180.04], ["TopMetal1", 2246.52, 180.04],
    ["TopMetal1", 2306.52, 180.04], ["TopMetal1", 2366.52, 180.04], ["TopMetal1", 2426.52, 180.04]
]
