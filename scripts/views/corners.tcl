# views of each corner: standard cells, SRAMs
set view_corners {
    slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc fail {message} {
    puts "$::view_step: FAIL, $message"
    exit 1
}

proc need_file {path} {
    if {$path eq "" || ![file isfile $path]} {
        fail "missing file '$path'"
    }
}

# one corner per session, so that no other corner's views mix in
proc read_corner {corner} {
    if {![dict exists $::view_corners $corner]} {
        fail "unknown corner $corner"
    }
    lassign [dict get $::view_corners $corner] cell_view sram_view
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_liberty $platform/lib/$cell_view.lib
    foreach size {512x64 256x64 64x64} {
        read_liberty $platform/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_view.lib
    }
}
