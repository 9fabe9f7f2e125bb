VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case_metal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 380 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 380 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - data_reg sg13g2_sdfrbpq_1 + PLACED ( 40320 10080 ) N ;
    - data_inv sg13g2_inv_1 + PLACED ( 60480 10080 ) N ;
    - spare_c0_r0_dff_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 10080 ) N ;
    - spare_c0_r0_inv_0 sg13g2_inv_1 + PLACED ( 10080 13860 ) FS ;
    - spare_c0_r0_nand2 sg13g2_nand2_1 + PLACED ( 11520 13860 ) FS ;
    - spare_c0_r0_tie_0 sg13g2_tielo + PLACED ( 13440 13860 ) FS ;
    - spare_c1_r0_dff_0 sg13g2_sdfrbpq_1 + PLACED ( 110400 10080 ) N ;
    - spare_c1_r0_inv_0 sg13g2_inv_1 + PLACED ( 110400 13860 ) FS ;
    - spare_c1_r0_nand2 sg13g2_nand2_1 + PLACED ( 111840 13860 ) FS ;
    - spare_c1_r0_tie_0 sg13g2_tielo + PLACED ( 113760 13860 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 20000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 30000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 40000 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 50000 0 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 60000 0 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( data_reg CLK ) ( spare_c0_r0_dff_0 CLK ) ( spare_c1_r0_dff_0 CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( data_reg RESET_B ) ( spare_c0_r0_dff_0 RESET_B ) ( spare_c1_r0_dff_0 RESET_B )
      ( spare_c1_r0_nand2 B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( data_reg SCE ) ( spare_c0_r0_dff_0 SCE )
      ( spare_c1_r0_dff_0 SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( data_reg SCD ) + USE SIGNAL ;
    - data_q ( data_reg Q ) ( data_inv A ) ( spare_c0_r0_dff_0 SCD ) ( spare_c1_r0_nand2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 41000 10500 ) ( * 12000 )
      NEW Metal3 ( 41000 12000 ) ( 112000 * )
      NEW Metal2 ( 41000 12000 ) Via2_YX
      NEW Metal2 ( 60900 12000 ) Via2_YX
      NEW Metal2 ( 112000 12000 ) ( * 14200 )
      NEW Metal2 ( 112000 12000 ) Via2_YX ;
    - data_d ( data_inv Y ) + USE SIGNAL ;
    - metal_gate_n ( spare_c1_r0_nand2 Y ) ( spare_c1_r0_inv_0 A ) + USE SIGNAL ;
    - metal_gate ( spare_c1_r0_inv_0 Y ) ( data_reg D ) ( spare_c1_r0_dff_0 D ) + USE SIGNAL ;
    - spare_c0_r0_dff_0_scan ( spare_c0_r0_dff_0 Q ) ( spare_c1_r0_dff_0 SCD ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( spare_c1_r0_dff_0 Q ) + USE SIGNAL ;
    - spare_c0_r0_tie_0_net ( spare_c0_r0_tie_0 L_LO ) ( spare_c0_r0_dff_0 D ) ( spare_c0_r0_inv_0 A )
      ( spare_c0_r0_nand2 A ) ( spare_c0_r0_nand2 B ) + USE SIGNAL
      + ROUTED Metal1 ( 13700 14200 ) ( 10300 * )
      NEW Metal1 ( 10300 14200 ) ( * 10900 ) ;
END NETS
END DESIGN
