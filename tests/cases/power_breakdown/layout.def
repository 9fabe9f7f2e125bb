VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1500000 ) ;
COMPONENTS 37 ;
    - IO_BOND_u_pad_clk bondpad_70x70 + FIXED ( 105000 0 ) N ;
    - IO_CORNER_SOUTH_WEST sg13g2_Corner + FIXED ( 0 0 ) N ;
    - IO_FILL_SOUTH_0 sg13g2_Filler200 + FIXED ( 180000 0 ) N ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 200000 0 ) N ;
    - u_pad_adc_dclk sg13g2_IOPadIn + FIXED ( 300000 0 ) N ;
    - u_core.gen_output\[0\].u_ram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 800000 400000 ) N ;
    - u_core.u_frontend ecd_frontend + FIXED ( 400000 800000 ) N ;
    - clock_root_near sg13g2_buf_16 + SOURCE TIMING + PLACED ( 220000 200000 ) N ;
    - clock_delay_west_tree_0 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 240000 200000 ) N ;
    - clock_branch_west_0 sg13g2_buf_16 + SOURCE TIMING + PLACED ( 260000 300000 ) N ;
    - clock_tap_west sg13g2_buf_16 + SOURCE TIMING + PLACED ( 260000 500000 ) N ;
    - clock_tap_partition sg13g2_buf_16 + SOURCE TIMING + PLACED ( 450000 780000 ) N ;
    - clkbuf_0_clock_tap_west_net sg13g2_buf_4 + SOURCE TIMING + PLACED ( 270000 500000 ) N ;
    - clockgate$_0 sg13g2_slgcp_1 + PLACED ( 280000 520000 ) N ;
    - clkbuf_leaf_0__20_ sg13g2_buf_4 + SOURCE TIMING + PLACED ( 290000 520000 ) N ;
    - u_core.gen_output\[0\].u_ram.u_read_gate.u_cell sg13g2_slgcp_1 + PLACED ( 780000 400000 ) N ;
    - u_core.u_clock_reset.u_smp_clock_mux.u_cell sg13g2_mux2_2 + PLACED ( 300000 540000 ) N ;
    - clkbuf_0__30_ sg13g2_buf_4 + SOURCE TIMING + PLACED ( 310000 540000 ) N ;
    - clkbuf_0__40_ sg13g2_buf_4 + SOURCE TIMING + PLACED ( 310000 200000 ) N ;
    - u_core.u_clock_reset.smp_div$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 300000 560000 ) N ;
    - u_core.u_tracker.count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 280000 560000 ) N ;
    - u_core.u_tracker.count\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 280000 580000 ) N ;
    - u_core.u_port.frame$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 320000 560000 ) N ;
    - u_core.u_adc.sample$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 320000 200000 ) N ;
    - spare_c0_r0_dff_0 sg13g2_sdfrbpq_1 + PLACED ( 500000 500000 ) N ;
    - spare_c0_r0_inv_0 sg13g2_inv_1 + PLACED ( 500000 503780 ) FS ;
    - spare_c0_r0_nand2 sg13g2_nand2_1 + PLACED ( 502000 503780 ) FS ;
    - spare_c0_r0_tie_0 sg13g2_tielo + PLACED ( 504000 503780 ) FS ;
    - hold12 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 290000 600000 ) N ;
    - rebuffer7 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 295000 600000 ) N ;
    - reset_tree_0 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 300000 620000 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 270000 560000 ) N ;
    - _102_ sg13g2_inv_1 + PLACED ( 272000 560000 ) N ;
    - eco_5 sg13g2_nand2_1 + PLACED ( 274000 560000 ) N ;
    - _60_ sg13g2_tielo + PLACED ( 790000 380000 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 276000 560000 ) N ;
    - ANTENNA_1 sg13g2_antennanp + SOURCE DIST + PLACED ( 277000 560000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 240000 35000 ) N ;
    - adc_dclk + NET adc_dclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 340000 35000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 27 ;
    - clk ( PIN clk ) ( IO_BOND_u_pad_clk pad ) ( u_pad_clk pad ) + USE SIGNAL ;
    - adc_dclk ( PIN adc_dclk ) ( u_pad_adc_dclk pad ) + USE SIGNAL ;
    - clk_core ( u_pad_clk p2c ) ( clock_root_near A ) + USE CLOCK
      + ROUTED Metal2 ( 230000 180000 ) ( * 200000 )
      NEW Metal1 ( 230000 200000 ) Via1_XY ;
    - clock_root_near_net ( clock_root_near X ) ( clock_delay_west_tree_0 A ) ( clock_tap_partition A ) + USE CLOCK ;
    - clock_delay_west_tree_0_net ( clock_delay_west_tree_0 X ) ( clock_branch_west_0 A ) + USE CLOCK ;
    - clock_branch_west_0_net ( clock_branch_west_0 X ) ( clock_tap_west A ) + USE CLOCK ;
    - clock_tap_west_net ( clock_tap_west X ) ( clkbuf_0_clock_tap_west_net A ) + USE CLOCK ;
    - clock_tap_partition_net ( clock_tap_partition X ) ( u_core.u_frontend clk ) + USE CLOCK ;
    - clkbuf_0_clock_tap_west_net ( clkbuf_0_clock_tap_west_net X ) ( clockgate$_0 CLK )
      ( u_core.gen_output\[0\].u_ram.u_read_gate.u_cell CLK ) ( u_core.u_clock_reset.u_smp_clock_mux.u_cell A1 )
      ( u_core.u_clock_reset.smp_div$_DFF_PN0_ CLK ) ( u_core.u_tracker.count\[0\]$_DFF_PN0_ CLK )
      ( spare_c0_r0_dff_0 CLK ) + USE CLOCK ;
    - _20_ ( clockgate$_0 GCLK ) ( clkbuf_leaf_0__20_ A ) + USE CLOCK ;
    - clkbuf_leaf_0__20_ ( clkbuf_leaf_0__20_ X ) ( u_core.u_tracker.count\[1\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - _21_ ( u_core.gen_output\[0\].u_ram.u_read_gate.u_cell GCLK ) ( u_core.gen_output\[0\].u_ram.u_macro A_CLK ) + USE CLOCK ;
    - smp_div ( u_core.u_clock_reset.smp_div$_DFF_PN0_ Q ) ( u_core.u_clock_reset.u_smp_clock_mux.u_cell A0 ) + USE SIGNAL ;
    - _30_ ( u_core.u_clock_reset.u_smp_clock_mux.u_cell X ) ( clkbuf_0__30_ A ) + USE CLOCK ;
    - clkbuf_0__30_ ( clkbuf_0__30_ X ) ( u_core.u_port.frame$_DFF_PN0_ CLK ) + USE CLOCK ;
    - _40_ ( u_pad_adc_dclk p2c ) ( clkbuf_0__40_ A ) + USE CLOCK ;
    - clkbuf_0__40_ ( clkbuf_0__40_ X ) ( u_core.u_adc.sample$_DFF_PN0_ CLK ) + USE CLOCK ;
    - test_mode ( PIN test_mode ) ( u_core.u_clock_reset.u_smp_clock_mux.u_cell S ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( clockgate$_0 SCE ) ( u_core.gen_output\[0\].u_ram.u_read_gate.u_cell SCE ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( reset_tree_0 A ) + USE SIGNAL ;
    - reset_tree_0_net ( reset_tree_0 X ) ( u_core.u_tracker.count\[0\]$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - _10_ ( _101_ Y ) ( clockgate$_0 GATE ) ( _102_ A ) + USE SIGNAL ;
    - _11_ ( _102_ Y ) ( hold12 A ) ( eco_5 A ) + USE SIGNAL ;
    - _12_ ( hold12 X ) ( u_core.u_tracker.count\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - count_q ( u_core.u_tracker.count\[0\]$_DFF_PN0_ Q ) ( rebuffer7 A ) ( _101_ A ) + USE SIGNAL ;
    - _13_ ( rebuffer7 X ) ( _101_ B ) ( u_core.u_tracker.count\[1\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - _61_ ( _60_ L_LO ) ( u_core.gen_output\[0\].u_ram.u_read_gate.u_cell GATE ) ( u_core.gen_output\[0\].u_ram.u_macro A_MEN ) + USE SIGNAL ;
END NETS
END DESIGN
