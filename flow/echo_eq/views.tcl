# corners
# Each entry names the standard-cell corner, the memory corner and the capacitance scale. The kit's extraction
# rules are nominal only, so slow and fast scale every capacitance by 1.12 and 0.88, the same spread that the
# sign-off extraction applies.
set view_corners {
    slow_1p08V_125C {slow_1p08V_125C 1.12}
    typ_1p20V_25C {typ_1p20V_25C 1.0}
    fast_1p32V_m40C {fast_1p32V_m55C 0.88}
}

proc corner_libs {corner} {
    global platform macro_masters view_corners
    lassign [dict get $view_corners $corner] memory_corner
    set libs [list $platform/lib/sg13g2_stdcell_$corner.lib]
    foreach master $macro_masters {
        lappend libs [kit_view lib ${master}_$memory_corner.lib]
    }
    return $libs
}

# obstructed layers of the abstract
set abstract_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
