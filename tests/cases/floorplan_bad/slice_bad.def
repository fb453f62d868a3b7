VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nagara_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 763560 ) ;
ROW ROW_0 CoreSite 0 189000 N DO 3333 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 192780 FS DO 3333 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_rings.u_ring_west.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 0 ) FS + HALO 2000 6000 2000 6000 ;
    - u_rings.u_ring_east.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 815520 0 ) N ;
    - first_flop sg13g2_sdfrbpq_1 + PLACED ( 800160 200340 ) FS ;
    - second_flop sg13g2_sdfrbpq_1 + PLACED ( 820320 200340 ) FS ;
END COMPONENTS
PINS 4 ;
    - hit_high[0] + NET hit_high[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 12480 360 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 799680 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 799680 360 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 800160 360 ) N ;
END PINS
NETS 4 ;
    - scan_in ( PIN scan_in ) ( first_flop SCD ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first_flop SCE ) ( second_flop SCE ) + USE SIGNAL ;
    - chain_0 ( first_flop Q ) ( PIN scan_out ) + USE SIGNAL ;
    - hit_high[0] ( PIN hit_high[0] ) + USE SIGNAL ;
END NETS
END DESIGN
