# ==========================================================================
# kit.tcl
# IHP SG13G2 views read by every stage
# ==========================================================================

# Kit folders
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Technology and cells
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set site         CoreSite

# Corners
# The SRAM views name their fast corner at -55 C, the cells at -40 C.
array set cell_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m40C
}
array set sram_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m55C
}

proc cell_liberty {corner} {
    return $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib
}

# SRAM views come from the kit. The flow platform's copy of the 256x64
# Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which stops repair.
proc macro_view {name kind {corner ""}} {
    if {$kind eq "lef"} {
        set file $name.lef
    } else {
        set file ${name}_$::sram_corner($corner).lib
    }
    foreach folder [list $::sram_dir/$kind $::platform_dir/$kind] {
        if {[file exists $folder/$file]} {
            return $folder/$file
        }
    }
    error "no $kind view of $name"
}

# Cells kept out of mapping and repair
set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
}

# Delay cells are left to hold repair
set delay_cells {
    sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1
}

# Tie and filler cells
set tie_high     {sg13g2_tiehi L_HI}
set tie_low      {sg13g2_tielo L_LO}
# A tie cell drives at most the kit's fanout limit of 8 pins, all within one
# square of 40 um, about the spread of a clock leaf net of 8 flops (plan,
# section 6.2).
set tie_fanout   8
set tie_bin      40.0
set buffer_cell  {sg13g2_buf_1 A X}

# Spare cells
# One group's mix, by master and count (plan, section 6.5)
set spare_mix {
    sg13g2_sdfrbpq_1  3
    sg13g2_inv_1      3
    sg13g2_nand2_1    2
    sg13g2_nor2_1     2
    sg13g2_and2_1     1
    sg13g2_or2_1      1
    sg13g2_nand3_1    1
    sg13g2_nor3_1     1
    sg13g2_mux2_1     1
    sg13g2_xor2_1     1
    sg13g2_xnor2_1    1
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_a22oi_1    1
    sg13g2_buf_2      1
    sg13g2_buf_8      1
}
set spare_rows   2
