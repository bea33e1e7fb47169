# ---------------------------------------------------------------------------
# kit.tcl : IHP SG13G2 libraries, corners, wires and tracks
# ---------------------------------------------------------------------------

# Cells and technology come from the flow platform's copy of the kit, which
# sign-off reads too (its via rules and Metal5 pitch differ from libs.ref).
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_lef  $kit_platform/lef
set kit_lib  $kit_platform/lib
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Corner names as the kit's Liberty files end
set corner_suffix {
    slow {stdcell slow_1p08V_125C  sram slow_1p08V_125C}
    typ  {stdcell typ_1p20V_25C    sram typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C  sram fast_1p32V_m55C}
}

# ===========================================================================
# LEF of the kit and of the block's macros
# ===========================================================================
proc read_kit_lef {macros {block_lefs {}}} {
    global kit_lef sram_ref
    read_lef $kit_lef/sg13g2_tech.lef
    read_lef $kit_lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram_ref/lef/$macro.lef
    }
    foreach lef $block_lefs {
        read_lef $lef
    }
}

# ===========================================================================
# Liberty for each corner
# ===========================================================================
# block_libs maps a corner to the Liberty files of hardened blocks.
# liberty_files keeps each corner's files for scenes of further modes.
proc read_kit_liberty {corners macros {block_libs {}}} {
    global kit_lib sram_ref corner_suffix liberty_files
    define_corners {*}$corners
    set liberty_files {}
    foreach corner $corners {
        set suffix [dict get $corner_suffix $corner]
        set files [list $kit_lib/sg13g2_stdcell_[dict get $suffix stdcell].lib]
        foreach macro $macros {
            lappend files $sram_ref/lib/${macro}_[dict get $suffix sram].lib
        }
        if {[dict exists $block_libs $corner]} {
            lappend files [dict get $block_libs $corner]
        }
        foreach file $files {
            read_liberty -corner $corner $file
        }
        dict set liberty_files $corner $files
    }
}

# ===========================================================================
# Wires and tracks
# ===========================================================================
# Layer resistance and capacitance from the kit's flow platform.
proc set_kit_wire_rc {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Tracks of Metal1 to Metal5 follow the cells' 0.48 um site and 0.42 um
# pitch, since the platform's own tracks miss the pins.
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

# Cells that repair must never pick: clock gates, bus holders, antenna diodes
# and fill are only placed on purpose.
proc set_kit_dont_use {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
}
