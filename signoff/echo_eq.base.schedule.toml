[files]
synth = "build/eco/schedule_synth/1_synth.v"
def = "build/echo_eq_schedule/final.def"
gds = "build/echo_eq_schedule/final.gds"

[frozen]
start = "build/echo_eq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# written by scripts/eco_frozen.py from the ECO stage's report ('make eco_frozen')
except = [
    "_49258_", "_49263_", "_49267_", "_49268_", "_49269_", "_49271_", "_49272_", "_49278_", "_49283_", "_49284_",
    "_49286_", "_49287_", "_49289_", "_49290_", "_49295_", "_49296_", "_49298_", "_49299_", "_49300_", "_49301_",
    "_49302_", "_49304_", "_49305_", "_49306_", "_49307_", "_49308_", "_49309_", "_49311_", "_49313_", "_49314_",
    "_49315_", "_49316_", "_49317_", "_49318_", "_49319_", "_49320_", "_49321_", "_49322_", "_49323_", "_49324_",
    "_49325_", "_49326_", "_49327_", "_49328_", "_49329_", "_49330_", "_49331_", "_49332_", "_49333_", "_49334_",
    "_49335_", "_49336_", "_49337_", "_49338_", "_49339_", "_49340_", "_49341_", "_49342_", "_49343_", "_49344_",
    "_49345_", "_49346_", "_49347_", "_49348_", "_49349_", "_49352_", "_49353_", "_49354_", "_49355_", "_49356_",
    "_49357_", "_49358_", "_49359_", "_49360_", "_49361_", "_49364_", "_49365_", "_49366_", "_49367_", "_49368_",
    "_49369_", "_49370_", "_49371_", "_49372_", "_49373_", "_49375_", "_49376_", "_49377_", "_49378_", "_49379_",
    "_49380_", "_49381_", "_49382_", "_49384_", "_49385_", "_49386_", "_49387_", "_49388_", "_49389_", "_49390_",
    "_49391_", "_49392_", "_49393_", "_49394_", "_49395_", "_49396_", "_49397_", "_49398_", "_49399_", "_49400_",
    "_49401_", "_49402_", "_49403_", "_49404_", "_49405_", "_49406_", "_49407_", "_49408_", "_49409_", "_49410_",
    "_49411_", "_49412_", "_49413_", "_49414_", "_49415_", "_49416_", "_49417_", "_49418_", "_49419_", "_49420_",
    "_49421_", "_49422_", "_49423_", "_49424_", "_49425_", "_49430_", "_49433_", "_49434_", "_49435_", "_49436_",
    "_49437_", "_49438_", "_49439_", "_49440_", "_49441_", "_49443_", "_49444_", "_49446_", "_49447_", "_49448_",
    "_54618_", "_54619_", "_54620_", "_54621_", "_54622_", "_54623_", "_54624_", "_54625_", "_54626_", "_54627_",
    "_54628_", "rebuffer11115", "rebuffer12001", "rebuffer12070", "rebuffer4832", "rebuffer4964", "rebuffer4965",
    "rebuffer4966"
]
reason = "the cells of the old cones of the rebuilt register inputs, which drive nothing once the new cones are in, removed by the ECO stage (its report names each)"

[[rebuilt]]
committed = "views/echo_eq-base-1.1.lef"
built = "build/echo_eq_schedule/views/echo_eq.lef"

[[rebuilt]]
committed = "views/echo_eq-base-1.1_slow_1p08V_125C.lib"
built = "build/echo_eq_schedule/views/echo_eq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/echo_eq-base-1.1_typ_1p20V_25C.lib"
built = "build/echo_eq_schedule/views/echo_eq_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/echo_eq-base-1.1_fast_1p32V_m40C.lib"
built = "build/echo_eq_schedule/views/echo_eq_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/echo_eq-base-1.1.pins.tcl"
built = "build/echo_eq_schedule/views/echo_eq.pins.tcl"

# Bounds from the size stated in the ECO section of the specification: 392 gates and 37 registers of the changed
# cones, leaf clock buffers and the repairs of the new nets; the old cones of 26 register inputs; the nets of both
# and their neighbours in the router's reach. No start cell moves.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200
