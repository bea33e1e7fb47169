# Partition floorplan with one fault of each kind that check_floorplan.py finds
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN det_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2510000 613000 ) ;
COMPONENTS 6 ;
    - sram_0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 38400 417060 ) N ;
    - sram_1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 862880 417060 ) FS ;
    - sram_2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1687360 417060 ) N ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 120000 100000 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 100000 410000 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 50000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2510000 50000 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 500000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 3840 3780 ) ( 2506080 3780 )
      NEW Metal5 2000 + SHAPE STRIPE ( 3840 420000 ) ( 2506080 420000 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SCD ) ;
    - chain_0 ( flop_0 Q ) ( flop_1 SCD ) ;
    - chain_1 ( flop_1 Q ) ( flop_2 D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
