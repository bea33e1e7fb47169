# ---------------------------------------------------------------------------
# tralee_rx_start.def : top floorplan, 30 um channels between partitions
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tralee_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4120000 3140000 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 2085 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_det0 det_group + FIXED ( 1015000 15000 ) N ;
    - u_det1 det_group + FIXED ( 1015000 802000 ) N ;
    - u_det2 det_group + FIXED ( 1015000 1589000 ) N ;
    - u_det3 det_group + FIXED ( 1015000 2376000 ) N ;
    - u_chan_a.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 294510 552230 ) N ;
    - u_chan_b.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 294510 292230 ) N ;
    - u_frame.u_fifo.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 294510 2893850 ) N ;
    - u_vit0.u_decisions.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 277170 2209030 ) N ;
    - u_vit1.u_decisions.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 277170 1422030 ) N ;
    - cells cells_top + PLACED ( 50000 800000 ) N ;
END COMPONENTS
END DESIGN
