VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN base_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1200000 ) ;
ROW ROW_0 CoreSite 400320 404460 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 400320 408240 N DO 760 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 400320 412020 FS DO 760 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - IO_CORNER_SOUTH_WEST sg13g2_Corner + FIXED ( 0 0 ) N ;
    - IO_FILL_SOUTH_0 sg13g2_Filler4000 + FIXED ( 180000 0 ) N ;
    - u_pad_enc_a sg13g2_IOPadIn + FIXED ( 300000 0 ) N ;
    - u_pad_enc_b sg13g2_IOPadIn + FIXED ( 400000 0 ) N ;
    - IO_BOND_u_pad_enc_a bondpad_70x70 + FIXED ( 305000 70000 ) N ;
    - IO_BOND_u_pad_enc_b bondpad_70x70 + FIXED ( 405000 70000 ) N ;
    - u_core.u_ram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 600000 400680 ) FS ;
    - u_core.u_frontend ecd_frontend + FIXED ( 440640 532980 ) N ;
    - u_core.enc_sync_a sg13g2_dfrbpq_1 + PLACED ( 400320 404460 ) FS ;
    - u_core.enc_sync_b sg13g2_dfrbpq_1 + PLACED ( 430080 408240 ) N ;
    - spare_c0_r0_inv_0 sg13g2_inv_1 + PLACED ( 400320 412020 ) FS ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 420000 404460 ) FS ;
END COMPONENTS
PINS 2 ;
    - enc_a + NET enc_a + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 340000 105000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 340000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1095000 469000 ) N ;
END PINS
NETS 3 ;
    - enc_a ( PIN enc_a ) ( u_pad_enc_a pad ) + USE SIGNAL ;
    - enc_a_core ( u_pad_enc_a p2c ) ( u_core.enc_sync_a D ) + USE SIGNAL
      + ROUTED Metal2 ( 330000 80000 ) ( * 404800 ) ;
    - enc_b_core ( u_core.enc_sync_b D ) + USE SIGNAL ;
END NETS
END DESIGN
