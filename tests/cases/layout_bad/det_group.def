# ---------------------------------------------------------------------------
# det_group.def : partition, its cells as one stand-in block
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN det_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3090000 757000 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 6421 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_pool.g_sram[0].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 100000 560000 ) N ;
    - u_pool.g_sram[1].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 924480 560000 ) N ;
    - u_pool.g_sram[2].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1748960 560000 ) N ;
    - cells cells_partition + PLACED ( 100000 5000 ) N ;
END COMPONENTS
END DESIGN
