set block echo_eq
source flow/$block/setup.tcl
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/$block/7_place.def"}]

# targets
set target_utilization [expr {$::env(UTILIZATION_TARGET) / 100.0}]
set utilization_tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) / 100.0 : 0.05}]
set target_aspect $::env(TARGET_ASPECT)
set clock_pin_window 50.0
set band_density_limit 0.70
set port_edges {smp_* west fft_* north car_* north dem_* east rem_* east * south}
set supply_layers {Metal1 Metal4 Metal5 TopMetal1}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def
set chip [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# outline and utilization
set die [$chip getDieArea]
set core [$chip getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width / $height - $target_aspect) > 0.02} {
    fail [format "die %.1f x %.1f um is not %.1f wide by 1 high" $width $height $target_aspect]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$chip getInsts] {
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area \
    $macro_area]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is not within %.0f points of %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $utilization_tolerance}] [expr {100 * $target_utilization}]]
}

# macros
proc of_master {master} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
        }
    }
    lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $found]] { lindex $entry 2 }
}

proc expect_orient {inst orient} {
    if {[$inst getOrient] ne $orient} {
        fail "[$inst getName] is [$inst getOrient], not $orient"
    }
}

set buffers [of_master RM_IHPSG13_1P_1024x64_c2_bm_bist]
set banks [of_master RM_IHPSG13_1P_256x32_c2_bm_bist]
set taps [of_master RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $buffers] != 4 || [llength $banks] != 4 || [llength $taps] != 1} {
    fail "expected 4 buffer, 4 history and 1 tap memories, found [llength $buffers], [llength $banks] and\
        [llength $taps]"
    exit 1
}
set upper [lrange $buffers 0 1]
set lower [lrange $buffers 2 3]
set tap [lindex $taps 0]
foreach inst $upper { expect_orient $inst R0 }
foreach inst $lower { expect_orient $inst MX }
foreach inst $banks { expect_orient $inst R0 }
expect_orient $tap MX

set channel [um [expr {[[[lindex $upper 0] getBBox] yMin] - [[[lindex $lower 0] getBBox] yMax]}]]
if {abs($channel - $buffer_channel) > $row_height} {
    fail [format "buffer channel is %.1f um high, not %.0f" $channel $buffer_channel]
}
if {[[[lindex $banks 0] getBBox] yMax] >= [[[lindex $lower 0] getBBox] yMin]} {
    fail "history banks are not below the symbol buffer"
}
set bank_centre [expr {([[[lindex $banks 0] getBBox] xMin] + [[[lindex $banks end] getBBox] xMax]) / 2}]
set tap_centre [expr {([[$tap getBBox] xMin] + [[$tap getBBox] xMax]) / 2}]
if {abs([um [expr {$bank_centre - $tap_centre}]]) > 1.0} {
    fail "tap memory is not centred under the history banks"
}
if {[[$tap getBBox] yMax] >= [[[lindex $banks 0] getBBox] yMin]} {
    fail "tap memory is not below the history banks"
}

# An outline without a reduced variant keeps no south strip, and its tap memory stands on the core's south edge.
set strip_depth [expr {(1 - $south_strip_share) * $base_die_height}]
set keeps_strip [expr {![info exists tap_on_core_edge] || !$tap_on_core_edge}]
if {!$keeps_strip && [[$tap getBBox] yMin] != [$core yMin]} {
    fail "tap memory does not stand on the south edge of the core"
}
if {[info exists bank_gap]} {
    set gap [um [expr {[[[lindex $lower 0] getBBox] yMin] - [[[lindex $banks 0] getBBox] yMax]}]]
    if {$gap < $bank_gap || $gap > $bank_gap + $row_height} {
        fail [format "gap between the buffer memories and the banks is %.2f um, not %.0f" $gap $bank_gap]
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
            || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {$keeps_strip && $height - [um [$box yMin]] > $strip_depth - $halo + 0.01} {
        fail "[$inst getName] or its halo reaches into the south strip"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}

# halos
foreach inst $macros {
    set box [$inst getBBox]
    set margin [dict create left $halo bottom $halo right $halo top $halo]
    if {$inst in $upper} {
        dict set margin bottom $channel_halo
    } elseif {$inst in $lower} {
        dict set margin top $channel_halo
    }
    set keepout [list \
        [expr {max([$core xMin], [$box xMin] - round([dict get $margin left] * $dbu))}] \
        [expr {max([$core yMin], [$box yMin] - round([dict get $margin bottom] * $dbu))}] \
        [expr {min([$core xMax], [$box xMax] + round([dict get $margin right] * $dbu))}] \
        [expr {min([$core yMax], [$box yMax] + round([dict get $margin top] * $dbu))}]]
    set covered 0
    foreach blockage [$chip getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [lindex $keepout 0] && [$area yMin] <= [lindex $keepout 1]
                && [$area xMax] >= [lindex $keepout 2] && [$area yMax] >= [lindex $keepout 3]
                && ![$blockage isSoft]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no hard placement blockage covers the halo of [$inst getName]"
    }
    lassign $keepout x0 y0 x1 y1
    set inside 0
    foreach cell $cells {
        set area [$cell getBBox]
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
            incr inside
        }
    }
    if {$inside} {
        fail "$inside cells lie in the halo of [$inst getName]"
    }
}

# lane band
# The band runs under the history banks, between their halo and the tap memory's, and down both sides of the
# tap memory to the bottom of its halo.
set band_x0 [[[lindex $banks 0] getBBox] xMin]
set band_x1 [[[lindex $banks end] getBBox] xMax]
set band_y0 [expr {max([$core yMin], [[$tap getBBox] yMin] - round($halo * $dbu))}]
set band_y1 [expr {[[[lindex $banks 0] getBBox] yMin] - round($halo * $dbu)}]
set tap_x0 [expr {[[$tap getBBox] xMin] - round($halo * $dbu)}]
set tap_x1 [expr {[[$tap getBBox] xMax] + round($halo * $dbu)}]
set band_area [expr {[um [expr {$band_x1 - $band_x0}]] * [um [expr {$band_y1 - $band_y0}]]
    - [um [expr {$tap_x1 - $tap_x0}]] * [um [expr {[[$tap getBBox] yMax] + round($halo * $dbu) - $band_y0}]]}]
set band_cells 0.0
foreach cell $cells {
    lassign [$cell getLocation] x y
    if {$x >= $band_x0 && $x < $band_x1 && $y >= $band_y0 && $y < $band_y1
            && !($x >= $tap_x0 && $x < $tap_x1 && $y < [[$tap getBBox] yMax] + round($halo * $dbu))} {
        set band_cells [expr {$band_cells + [um [[$cell getMaster] getWidth]] * [um [[$cell getMaster] getHeight]]}]
    }
}
puts [format "lane band density %.1f%% (%.0f of %.0f um2)" [expr {100 * $band_cells / $band_area}] $band_cells \
    $band_area]
if {$band_cells / $band_area > $band_density_limit} {
    fail [format "lane band density %.1f%% is over %.0f%%" [expr {100 * $band_cells / $band_area}] \
        [expr {100 * $band_density_limit}]]
}

# memory test stages
# A release with the memory test fixes each group's command registers at its group: in the buffer channel, in the
# lane band under the banks, and in the band above the tap memory's halo.
if {[info exists test_stages] && $test_stages} {
    set channel_box [list [[[lindex $lower 0] getBBox] xMin] [[[lindex $lower 0] getBBox] yMax] \
        [[[lindex $lower end] getBBox] xMax] [[[lindex $upper 0] getBBox] yMin]]
    set band_top [expr {[[[lindex $banks 0] getBBox] yMin] - round($halo * $dbu)}]
    set tap_box [$tap getBBox]
    set stage_regions [dict create \
        u_test_buffer $channel_box \
        u_test_history [list [[[lindex $banks 0] getBBox] xMin] [expr {[$tap_box yMax] + round($halo * $dbu)}] \
            [[[lindex $banks end] getBBox] xMax] $band_top] \
        u_test_tap [list [$tap_box xMin] [expr {[$tap_box yMax] + round($halo * $dbu)}] [$tap_box xMax] $band_top]]
    dict for {stage region} $stage_regions {
        lassign $region x0 y0 x1 y1
        set count 0
        foreach inst $cells {
            if {![string match "$stage.*" [$inst getName]] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
                continue
            }
            incr count
            set box [$inst getBBox]
            if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
                fail "[$inst getName] lies outside the region of $stage"
                break
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                fail "[$inst getName] is [$inst getPlacementStatus], not fixed at its group"
                break
            }
        }
        if {$count == 0} {
            fail "no registers of $stage"
        } else {
            puts [format "%s: %d registers in x %.1f to %.1f, y %.1f to %.1f um" $stage $count [um $x0] [um $x1] \
                [um $y0] [um $y1]]
        }
    }
}

# pins
# The clock pins sit at the middle of the south edge, or west of the tap memory where it takes the middle.
set clock_x [expr {$width / 2}]
if {[info exists south_pins_west_of_tap]} {
    set clock_x [expr {[um [[$tap getBBox] xMin]] - $halo - $south_pins_west_of_tap - 228}]
}
set channel_low [um [[[lindex $lower 0] getBBox] yMax]]
set channel_high [um [[[lindex $upper 0] getBBox] yMin]]
foreach term [$chip getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$term getBPins]
    if {[llength $pins] != 1} {
        fail "port $name has [llength $pins] pins"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    set layer [[$shape getTechLayer] getName]
    set edge [expr {$x < 1 ? "west" : $x > $width - 1 ? "east" : $y < 1 ? "south" : $y > $height - 1 ? "north" : "inside"}]
    foreach {pattern wanted} $port_edges {
        if {[string match $pattern $name]} {
            break
        }
    }
    if {$edge ne $wanted} {
        fail "port $name is on the $edge edge, not $wanted"
    }
    set wanted_layer [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
    if {$layer ne $wanted_layer} {
        fail "port $name is on $layer, not $wanted_layer"
    }
    if {$keeps_strip && $edge in {east west} && $height - $y > $strip_depth} {
        fail "port $name lies in the south strip"
    }
    if {!$keeps_strip && $edge eq "south" && $x > [um [[$tap getBBox] xMin]] - $halo && $x < [um [[$tap getBBox] xMax]] + $halo} {
        fail "port $name lies under the tap memory or its halo"
    }
    if {[string match smp_* $name] && ($y < $channel_low || $y > $channel_high)} {
        fail "port $name is not at the mouth of the buffer channel"
    }
    if {$name in {clk clk_axi} && abs($x - $clock_x) > $clock_pin_window} {
        fail [format "clock port %s is at x %.1f, not within %.0f um of the clock root at %.1f" $name $x \
            $clock_pin_window $clock_x]
    }
}

# scan chains
proc driver_of {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return $term
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Buffers pass a value on, inverters pass it on inverted. Repair may put either on a scan net.
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] ? 0 : [string match sg13g2_inv_* $master] ? 1 : ""}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The source of a net behind repeaters, with the number of inversions on the way.
proc source_of {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            return [list $driver $inverted]
        }
        set kind [repeater_kind [$driver getInst]]
        if {$kind eq ""} {
            return [list $driver $inverted]
        }
        incr inverted $kind
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list "" $inverted]
}

proc clock_port {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set net NULL
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set net [[$inst findITerm $pin] getNet]
                break
            }
        }
    }
    return ""
}

# Scan inputs and scan outputs that a net reaches through repeaters, each with its number of inversions.
proc scan_loads {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} {
                lappend found $term $inverted
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [repeater_kind $inst]
            if {$kind ne ""} {
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend nets $out [expr {$inverted + $kind}]
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm $inverted
            }
        }
    }
    return $found
}

# Spare flip-flops join no chain until a change puts them to use, and the spare check judges them.
source flow/$block/spares.tcl
set scan_masters [dict values $scan_flops]
set flops {}
set spare_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match ${spare_prefix}* [$inst getName]]} {
        incr spare_flops [expr {$master in $scan_masters}]
    } elseif {[dict exists $scan_flops $master]} {
        fail "flop [$inst getName] ($master) has no scan twin in the layout"
    } elseif {$master in $scan_masters} {
        lappend flops $inst
    }
}

set chained [dict create]
set lengths [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start [$chip findBTerm "scan_in\[$chain\]"]
    set end [$chip findBTerm "scan_out\[$chain\]"]
    if {$start eq "NULL" || $end eq "NULL" || [$start getNet] eq "NULL"} {
        fail "chain $chain has no scan_in or scan_out port"
        continue
    }
    set net [$start getNet]
    set members {}
    set domain ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 2} {
            fail "chain $chain splits or stops after [llength $members] flops"
            break
        }
        lassign $loads load inverted
        if {$inverted % 2} {
            fail "chain $chain is inverted on the way to [expr {[string match *dbBTerm* $load] ? [$load getName] : [[$load getInst] getName]}]"
        }
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[dict exists $chained $inst]} {
            fail "flop [$inst getName] is in chains [dict get $chained $inst] and $chain"
            break
        }
        dict set chained $inst $chain
        lappend members $inst
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {$domain eq ""} {
            set domain $port
        } elseif {$port ne $domain} {
            fail "chain $chain crosses from $domain to $port at [$inst getName]"
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at [$inst getName]"
            break
        }
    }
    if {[llength $members]} {
        set last [lindex $members end]
        set data [[$last findITerm D] getNet]
        if {$data ne "NULL"} {
            set source [lindex [source_of $data] 0]
            if {[string match *dbBTerm* $source] && [$source getName] in $reset_ports} {
                fail "chain $chain ends on the synchronizer stage [$last getName]"
            }
        }
    }
    dict lappend lengths $domain [llength $members]
    puts "chain $chain: $domain, [llength $members] flops"
}
puts "spare flops left out of the chains: $spare_flops"
if {[dict size $chained] != [llength $flops]} {
    fail "[expr {[llength $flops] - [dict size $chained]}] scan flops are in no chain"
}
dict for {domain counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        fail "chains of $domain are not balanced: $counts"
    }
}
if {[dict size $lengths] != 2} {
    fail "chains serve the domains [dict keys $lengths], not clk and clk_axi"
}
foreach inst $flops {
    lassign [source_of [[$inst findITerm SCE] getNet]] source inverted
    if {![string match *dbBTerm* $source] || [$source getName] ne "scan_en" || $inverted % 2} {
        fail "scan enable of [$inst getName] does not come from scan_en"
        break
    }
}

# layers
if {$signal_layers ne "Metal2-Metal5"} {
    fail "signals are set to route on $signal_layers, not Metal2-Metal5"
}
foreach net [$chip getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni $supply_layers} {
                fail "supply net [$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}
foreach name {VDD VSS} {
    set term [$chip findBTerm $name]
    if {$term eq "NULL"} {
        fail "no supply port $name"
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                fail "supply port $name has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures in $def"
    exit 1
}
puts "check_floorplan: $def meets the floorplan and scan targets"
